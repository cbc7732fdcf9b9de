set input 1_function1.odb
set corners {slow fast}
set ::clock_tree_built 1
set constraints constraints/func_832.sdc
source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]

# SCAN ENABLE
# As in round 1, scan_en is left free so that the shift paths are timed and keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# PARASITICS OF THE PATCHED LAYOUT
foreach corner $corners { read_spef -corner $corner $results/function1.spef }
report_stage function2_start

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

# CLOCK TREE
# The clock nets and every cell on them, registers and SRAMs included, are kept as they are, so that
# the tree and its wires stay.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
}

# NEW LOGIC
# The patch's gates come from a synthesis that saw no clock latency at the ports, and sit ten levels
# deep behind the AXI response ports. Repair may rebuild them, and only them: every other cell is held
# for this pass.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
set_opt_config -keep_logic 0
repair_timing -setup -setup_margin 100 -remap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_cell_moves

# Remapped gates are of the smallest drive, and a few of them drive long wires.
repair_design
foreach inst $held { $inst setDoNotTouch 0 }
report_stage function2_rebuilt

# REPAIR AT 832 MHZ
# As in round 1: sizing, threshold swaps and buffers only, and hold where it misses. Setup is repaired
# to 90 ps here, since the remap above already aims at 100 ps and this timer reads about 20 ps below
# sign-off. On the mended layout a repair to 100 ps spent 471 buffers and 295 resizes to lift one
# endpoint from 92 to 97 ps, which took the round over its 3%.
set_opt_config -keep_logic 1
repair_timing -setup -setup_margin 90 -sequence {size vt_swap buffer} -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -skip_cell_moves

# HOLD OF THE NEW PORT PATHS
# Sign-off read hold from the AXI response ports 17 ps below this session on the first patched layout
# (axi_rid[4] to fill_full at FF: -7.7 ps there, +8.9 ps here), because it takes their reference
# clock from the fast corner alone. The remapped select lets a port reach fill_full through three
# gates, so these ports are timed with their earliest arrival 20 ps sooner, and each branch that
# then misses 5 ps gets a delay cell in front of the first new gate on it. The long branches, which
# set the setup slack, are left as they are.
set response_ports [get_ports {axi_rvalid axi_rid[*] axi_bvalid axi_bid[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $response_ports
set delay_cells 0
for {set pass 0} {$pass < 6} {incr pass} {
    set branches [dict create]
    foreach corner $corners {
        foreach end [find_timing_paths -path_delay min -from $response_ports -group_path_count 200 -slack_max 5 \
                         -sort_by_slack -corner $corner] {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set name [get_full_name $pin]
                if {[string match eco_cell_* $name] && [get_property $pin direction] eq "input"} {
                    dict set branches $name $pin
                    break
                }
            }
        }
    }
    if {[dict size $branches] == 0} break
    dict for {name pin} $branches {
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
        incr delay_cells
    }
}
puts "delay cells on short branches of the response ports: $delay_cells"

# CHANGED CELLS
# A threshold swap keeps the footprint and pins, so its wires stay. New and resized cells, and those
# that repair pushed aside to make room, are legalized with every other cell locked, and the nets on
# their pins are routed again.
proc flavourless {master} { regsub {_ASAP7_75t_(L|SL|R)$} $master {} }

# Repair nudges a few neighbours along the late paths. Cells of the 832 MHz layout go back to their
# places, so that only legalization may move them. The patch's own cells may stay where repair put them.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [string match eco_* $name]} continue
    set place [lindex [dict get $start $name] 1]
    if {[$inst getLocation] ne $place} {
        $inst setLocation {*}$place
        incr restored
    }
}
puts "start cells put back in place: $restored"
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
# With every start cell locked, a crowded row can leave a cell off the sites. Legalization then runs
# once more with the start cells free, which moves only the few that stand in the way.
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement}]} {
    detailed_placement
}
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
global_route -end_incremental -congestion_report_file $results/reports/function2_congestion.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/function2_drc.rpt -verbose 1
set report [open $results/reports/function2_drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
close $report
if {$violations} { error "$violations routing violations left" }

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/function2_grid_$net.rpt
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/2_function2.odb
write_def $results/function2.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/function2.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/function2.spef
foreach corner $corners { read_spef -corner $corner $results/function2.spef }
report_stage function2
set file [open $results/reports/function2_figures.txt a]
puts $file "legalized_cells [llength $moving]"
puts $file "rerouted_nets [dict size $rerouted]"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/function2_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/function2_hold_paths.txt
