lassign $argv def limit_pct

# COMPONENTS
set file [open $def]
set declared -1
set statements {}
set statement ""
while {[gets $file line] >= 0} {
    if {$declared < 0} {
        regexp {^COMPONENTS (\d+) ;} $line -> declared
        continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    append statement " " $line
    if {[string match "*;" [string trimright $line]]} {
        lappend statements $statement
        set statement ""
    }
}
close $file
if {$declared < 0 || [llength $statements] != $declared} {
    puts "FAIL $def declares $declared components and lists [llength $statements]"
    exit 1
}

# CELLS BY FLAVOUR
# Taps, fill and decap carry no logic and are left out of the count.
set counts [dict create L 0 SL 0 R 0]
foreach statement $statements {
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $statement -> master]} {
        puts "FAIL unparsed component: [string trim $statement]"
        exit 1
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {![string match fakeram* $master]} {
        puts "FAIL $master is neither a standard cell nor a memory"
        exit 1
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts "FAIL $def holds no standard cells"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "SLVT %d of %d cells (%.1f%%), LVT %d, RVT %d; limit %s%%" [dict get $counts SL] $cells $share \
          [dict get $counts L] [dict get $counts R] $limit_pct]
if {$share > $limit_pct} {
    puts "FAIL SLVT share above $limit_pct%"
    exit 1
}
puts "PASS SLVT share"
