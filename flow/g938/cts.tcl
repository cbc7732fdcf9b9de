set input 7_detail_place.odb
set corners {slow fast}
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTING LAYERS AND CLOCK WIRES
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK GATES
# Each SRAM is clocked by its own gate. The gates are taken off the clock while the tree is built,
# for the same reason as the macros in the released tree, and are joined to it afterwards.
proc center {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [driver [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked by a clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    lappend sram_gates $inst $gate [$clock_pin getNet]
    $clock_pin disconnect
}

# TREE
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $clock_buffers -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter -max_slew $clock_slew \
    {*}$clock_tree_options

# SRAM GATES ON THE REGISTER TREE
# Each gate takes its clock from the branch of the register tree that serves the registers around
# its macro. The gate and a buffer of the trunk's cell stand beside the macro's clock pin, and the
# buffer drives the pin, because the gate alone drives the macro's 25 fF with an edge of 300 ps.
proc leaves {net} {
    set found {}
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set clocks_flops 1
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend found {*}[leaves [[$inst findITerm Y] getNet]]
        }
    }
    if {$clocks_flops} { lappend found $net }
    return $found
}
set index 0
set sram_taps {}
foreach {inst gate root} $sram_gates {
    lassign [center [[$inst findITerm clk] getBBox]] x y
    set nearest ""
    foreach net [leaves $root] {
        lassign [center [[driver $net] getBBox]] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} { error "no leaf of the tree on [$root getName] for [$inst getName]" }
    set leaf [driver $nearest]
    set feed [[$leaf findITerm A] getNet]
    [$gate findITerm CLK] connect $feed

    set pin [$inst findITerm clk]
    set gated [$pin getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set left [[$block getCoreArea] xMin]
    $buffer setLocation [expr {max($x - [[$buffer getMaster] getWidth], $left)}] $y
    $gate setLocation [expr {max($x - [[$buffer getMaster] getWidth] - [[$gate getMaster] getWidth], $left)}] $y
    foreach cell [list $buffer $gate] { $cell setPlacementStatus PLACED }
    lappend sram_taps $inst $gate $leaf
    incr index
}
global_connect
detailed_placement

# SRAM CLOCK ADVANCE
# Each gate climbs the tree, one stage at a time, until its macro is clocked sram_clock_advance ps
# ahead of the leaf that serves the registers beside it. A stage's delay depends on the size of its
# buffer, so the climb is judged by the timer rather than by a count of stages.
estimate_parasitics -placement
foreach {inst gate leaf} $sram_taps {
    set stage 0
    while 1 {
        set advance [expr {[get_property [get_pins [$leaf getName]/Y] arrival_max_rise] -
                           [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
        set feed [[$gate findITerm CLK] getNet]
        set upper [driver $feed]
        if {$advance >= $sram_clock_advance || $upper eq "" || ![regexp {^BUF} [[$upper getMaster] getName]]} break
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$upper findITerm A] getNet]
        estimate_parasitics -placement
        incr stage
    }
    puts [format "%s gated by %s, clocked from %s, %d stages above the leaf buffer %s, %.1f ps ahead of it" \
              [$inst getName] [$gate getName] [$feed getName] [expr {$stage + 1}] [$leaf getName] $advance]
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $results/reports/cts_skew.txt

# REPAIR
# Hold is repaired only where it misses. Padding the ends that meet it put three or four delay cells on
# each map DRAM input in the trial, which cost up to 260 ps of its 386 ps budget at SS.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# TIMING
source flow/report.tcl
estimate_parasitics -placement
report_stage cts
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/cts_hold_paths.txt

write_db $results/8_cts.odb
