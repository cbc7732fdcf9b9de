lassign $argv start_def round_def limit_pct new_registers
set new_registers [split $new_registers ,]

# COMPONENTS
# Each cell of a DEF as {master place}. Taps, fill, decap and the SRAMs are left out, as in the
# layout's cell count.
proc cells {def} {
    set file [open $def]
    set declared -1
    set statement ""
    set found [dict create]
    while {[gets $file line] >= 0} {
        if {$declared < 0} {
            regexp {^COMPONENTS (\d+) ;} $line -> declared
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        append statement " " $line
        if {![string match "*;" [string trimright $line]]} continue
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            puts "FAIL unparsed component in $def: [string trim $statement]"
            exit 1
        }
        set place unplaced
        if {[regexp {\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)} $statement -> x y orient]} {
            set place "$x $y $orient"
        }
        if {![regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} {
            dict set found $name [list $master $place]
        }
        set statement ""
    }
    close $file
    if {$declared < 0 || [dict size $found] == 0} {
        puts "FAIL $def holds no components"
        exit 1
    }
    return $found
}

proc flavourless {master} { regsub {_ASAP7_75t_(L|SL|R)$} $master {} }
proc sequential {master} { regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master }

# A named new register may be a pattern, such as the spare flops of a cluster grid.
proc named {name} {
    foreach pattern $::new_registers { if {[string match $pattern $name]} { return 1 } }
    return 0
}

set start [cells $start_def]
set round [cells $round_def]

# CHANGES
set changes [dict create added {} removed {} resized {} swapped {} moved {}]
dict for {name cell} $round {
    lassign $cell master place
    if {![dict exists $start $name]} {
        dict lappend changes added $name
        continue
    }
    lassign [dict get $start $name] old_master old_place
    if {$master ne $old_master} {
        if {[flavourless $master] eq [flavourless $old_master]} {
            dict lappend changes swapped $name
        } else {
            dict lappend changes resized $name
        }
    }
    if {$place ne $old_place} {
        dict lappend changes moved $name
    }
}
dict for {name cell} $start {
    if {![dict exists $round $name]} {
        dict lappend changes removed $name
    }
}

# REPORT
set total [dict size $start]
set changed [dict create]
dict for {kind names} $changes {
    foreach name $names { dict set changed $name 1 }
    puts [format "%-8s %6d  %s" $kind [llength $names] [join [lrange $names 0 4] " "]]
}
set share [expr {100.0 * [dict size $changed] / $total}]
puts [format "changed  %6d of %d instances (%.2f%%), limit %s%%" [dict size $changed] $total $share $limit_pct]
set types [dict create]
foreach name [dict get $changes added] { dict incr types [lindex [dict get $round $name] 0] }
dict for {master count} [lsort -stride 2 $types] { puts [format "added    %6d  %s" $count $master] }

# BOUNDS
# A round adds no register, clock gate or latch, and a cell of the start never becomes one. A
# functional ECO may add the registers that it names, and each of them must be there.
set failed 0
foreach pattern $new_registers {
    set found 0
    foreach name [dict get $changes added] {
        if {[string match $pattern $name] && [sequential [lindex [dict get $round $name] 0]]} { set found 1 }
    }
    if {!$found} {
        puts "FAIL named new register $pattern not added"
        set failed 1
    }
}
foreach name [concat [dict get $changes added] [dict get $changes resized]] {
    set master [lindex [dict get $round $name] 0]
    set old_master [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : ""}]
    if {[sequential $master] && ![sequential $old_master] && ![named $name]} {
        puts "FAIL new sequential cell $name ($master)"
        set failed 1
    }
}
foreach name [dict get $changes removed] {
    if {[sequential [lindex [dict get $start $name] 0]]} {
        puts "FAIL sequential cell $name removed"
        set failed 1
    }
}
if {$share > $limit_pct} {
    puts "FAIL changed instances above $limit_pct%"
    set failed 1
}
if {$failed} { exit 1 }
puts "PASS instances changed"
