set input 7_detail_place.odb
set mode $::env(MODE)
set constraints constraints/$mode.sdc

# SDC MATCHES
# While the constraints are read, a pattern of a query that finds nothing stops the run.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set flags {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend flags $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::sdc_QUERY {*}$flags $pattern]]} { error "QUERY $pattern matches nothing" }
        }
        set found [::sdc_QUERY {*}$args]
        if {![llength $found]} { error "QUERY $args matches nothing" }
        return $found
    }]
}
source flow/open.tcl
foreach query $queries {
    rename $query ""
    rename ::sdc_$query $query
}
set block [ord::get_db_block]

# CONSTRAINTS
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "check_setup in $mode mode found gaps"
}

# MACROS
# Each SRAM lies inside the core, on the manufacturing grid, and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is not placed inside the core"
    }
    if {$x % $grid || $y % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
check_placement -verbose

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/grid_$net.rpt
}

set report [open $results/reports/checks_$mode.txt w]
puts $report "constraints, macros, placement and supplies clean in $mode mode"
close $report
