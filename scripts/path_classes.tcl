set input $::env(INPUT)
if {$input ne "7_detail_place.odb"} { set ::clock_tree_built 1 }
source flow/open.tcl
if {$input eq "11_final.odb"} {
    read_spef $results/final.spef
} else {
    estimate_parasitics -placement
}
set tag [file rootname $input]

# CLASSES
# Each endpoint within 150 ps of failing goes to the first class that its path matches, by its
# startpoint, its endpoint or the register that it ends on. The goal for the grade is +50 ps.
set classes {
    dram_inputs    "map DRAM R and B inputs to registers"
    ready_inputs   "axi_arready, axi_awready and axi_wready to clock gates and the miss table"
    other_inputs   "front-end and back-end inputs to registers"
    out_fe         "outputs to the front end"
    out_be         "outputs to the back end"
    out_axi        "outputs to the map DRAM"
    out_csr        "outputs to the register port"
    gate_enables   "clock-gate enables"
    sram_read      "SRAM read to tag compare and way select"
    zone_read      "zone descriptor read"
    write_pointer  "write-pointer read, bypass and increment"
    hazard         "hazard compare against the in-flight table and the cursor"
    miss_table     "miss table"
    other          "other register paths"
}
proc classify {start end} {
    if {[regexp {^axi_(r|b)} $start]} { return dram_inputs }
    if {$start in {axi_arready axi_awready axi_wready}} { return ready_inputs }
    if {[regexp {^(fe_|be_ready)} $start]} { return other_inputs }
    foreach {prefix class} {fe_ out_fe be_ out_be axi_ out_axi csr_ out_csr} {
        if {[string match $prefix* $end]} { return $class }
    }
    if {[string match */ENA $end]} { return gate_enables }
    if {[regexp {u_map_cache\.(u_tag|u_data|tag_|data_)} $start] || [regexp {fakeram.*(256x128|256x32)} $start]} {
        return sram_read
    }
    if {[regexp {u_zone_desc\.u_bank} $start]} { return zone_read }
    if {[regexp {u_zone_map\.(entry_wp_q|last_wp|zl_wp)} $end]} { return write_pointer }
    if {[string match *u_hazard.* $end]} { return hazard }
    if {[string match *u_miss_table.* $end]} { return miss_table }
    return other
}

# ENDPOINTS
set limit 150
set worst {}
set examples {}
foreach bar {0 50 100 150} { set below_$bar {} }
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
                  -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [classify $start $end]
    foreach bar {0 50 100 150} {
        if {$slack < $bar} { dict incr below_$bar $class }
    }
    if {![dict exists $worst $class]} {
        dict set worst $class $slack
        dict set examples $class "$start -> $end"
    }
}

# TABLE
set file [open $results/reports/path_classes_$tag.txt w]
puts $file [format "%-14s %9s %6s %6s %6s %6s  %s" class worst_ps <0 <50 <100 <150 "worst path"]
foreach {class title} $classes {
    set row [list $class]
    lappend row [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
    foreach bar {0 50 100 150} {
        lappend row [expr {[dict exists [set below_$bar] $class] ? [dict get [set below_$bar] $class] : 0}]
    }
    lappend row [expr {[dict exists $examples $class] ? [dict get $examples $class] : $title}]
    puts $file [format "%-14s %9s %6s %6s %6s %6s  %s" {*}$row]
}
close $file

# PATH EXCERPTS
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $results/reports/path_ends_$tag.txt
foreach {class title} $classes {
    if {![dict exists $examples $class]} continue
    lassign [split [dict get $examples $class] " "] start arrow end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay max -from $from -to $to -fields {fanout} -digits 1 > $results/reports/path_${tag}_$class.txt
}
