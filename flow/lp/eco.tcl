set input 1_spares.odb
set corners {slow fast}
set ::clock_tree_built 1
set constraints constraints/func_832.sdc
source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]

# SCAN ENABLE
# As in the layout stages, scan_en is left free so that the shift paths are timed and keep their hold
# repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# PARASITICS OF THE START
# One set of extraction rules serves both corners, but each corner reads the file for itself, or
# the fast corner keeps estimates.
foreach corner $corners { read_spef -corner $corner $results/spares.spef }
report_stage eco_start

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# START OF THE ROUND
# Master and place of every cell before the edits, so that only what changed is legalized and routed
# again.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# FROZEN LOGIC AND CLOCK TREE
# Repair may only size, swap thresholds and buffer. The clock nets and every cell on them, registers
# and SRAMs included, are kept as they are, so that the tree and its wires stay. Left free, repair
# changes the tree on a near miss.
set_opt_config -keep_logic 1
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
}

# LAST REPAIR
# Sign-off read hold at FF 3.3 ps below this timer on the stepping's routed layout, with three paths
# from the egress result register into its queue at +3.8 to +4.9 ps against the 5 ps goal. Hold is
# repaired to 10 ps where it misses, and setup, at +91 ps here, is left as it is.
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -hold_missed_only -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -skip_cell_moves

# CHANGED CELLS
# A threshold swap keeps the footprint and pins, so its wires stay. New and resized cells, and those
# that repair pushed aside to make room, are legalized with every other cell locked, and the nets on
# their pins are routed again.
proc flavourless {master} { regsub {_ASAP7_75t_(L|SL|R)$} $master {} }
set locked {}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start $name] && [flavourless $master] eq [flavourless [lindex [dict get $start $name] 0]]
        && [$inst getLocation] eq [lindex [dict get $start $name] 1]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend moving $inst
    }
}
puts "cells to legalize: [llength $moving]"

# LEGALIZATION
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

# NETS TO ROUTE AGAIN
set rerouted [dict create]
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets to route again: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/eco_drc.rpt -verbose 1
set report [open $results/reports/eco_drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
close $report
if {$violations} { error "$violations routing violations left" }

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/eco_grid_$net.rpt
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/2_eco.odb
write_def $results/eco.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner $corners { read_spef -corner $corner $results/eco.spef }
report_stage eco
set file [open $results/reports/eco_figures.txt a]
puts $file "legalized_cells [llength $moving]"
puts $file "rerouted_nets [dict size $rerouted]"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/eco_hold_paths.txt
