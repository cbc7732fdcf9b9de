set input 7_detail_place.odb
set corners {slow fast}
source flow/open.tcl
set block [ord::get_db_block]

# ROUTING LAYERS AND CLOCK WIRES
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers and
# costs hold buffers on every SRAM input. Their clock pins are taken off the clock while the tree is
# built and get a leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers {*}$clock_tree_options

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the branch of the register
# tree that serves the registers around it, but sram_clock_lead stages nearer the root. The SRAM then
# takes its clock ahead of those registers, which is the hold that its inputs ask for, and its read
# data, which starts the longest paths into the cache compare, leave earlier too. An SRAM pin on a
# shared leaf would slow the clock edges of that leaf's registers past the slew limit.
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
proc center {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set db [ord::get_db]
set index 0
foreach {inst root} $macro_clocks {
    set pin [$inst findITerm clk]
    lassign [center [$pin getBBox]] x y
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
    set feed [[[driver $nearest] findITerm A] getNet]
    for {set stage 0} {$stage < $sram_clock_lead} {incr stage} {
        set upper [driver $feed]
        if {$upper eq "" || ![regexp {^BUF} [[$upper getMaster] getName]]} break
        set feed [[$upper findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {max($x - [[$buffer getMaster] getWidth], [[$block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked from %s, %d stages above the leaf buffer %s" [$inst getName] [$feed getName] \
              $stage [[driver $nearest] getName]]
    incr index
}
global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $results/reports/cts_skew.txt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# TIMING
source flow/report.tcl
estimate_parasitics -placement
report_stage cts
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/cts_hold_paths.txt

write_db $results/8_cts.odb
