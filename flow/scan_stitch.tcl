set input 5_global_place.odb
source flow/open.tcl
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port at the root of a clock pin's net, through buffers, inverters and clock gates.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# A flop whose D comes, through buffers and inverters, from an unclocked port or a flop of another
# clock. These are the first stages of synchronizers and the receivers of the register crossing.
proc receives_crossing {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] in {rst_n reg_rst_n}}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[clock_root [[$driver findITerm CLK] getNet]] ne $clock}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# FLOPS BY CLOCK
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
    dict lappend flops $clock $inst
}

# CHAINS PER CLOCK
# Chain 15 holds the register-clock flops and the other fifteen share the core-clock flops, so that no
# chain mixes the clocks. The constraints time each scan port on the clock of its chain.
set chain_count 16
set core_chains 15
set register_chains 1

# ORDER BY LOCATION
# Each clock's flops are cut into vertical strips, one per chain, west to east, and each strip into
# bins of 5.4 um height. A chain climbs through the west half of every bin and comes down through the
# east half, snaking across each bin, so both of its ends lie near the south edge and no hop is long.
set bin_height [ord::microns_to_dbu 5.4]
set chains {}
foreach {clock count} [list clk $core_chains reg_clk $register_chains] {
    set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] { list $inst {*}[center $inst] }]]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
        set bins [dict create]
        foreach item [lrange $members $first [expr {$first + $size - 1}]] {
            dict lappend bins [expr {[lindex $item 2] / $bin_height}] $item
        }
        set up {}
        set down {}
        foreach bin [lsort -integer [dict keys $bins]] {
            set row [lsort -integer -index 1 [dict get $bins $bin]]
            set half [expr {([llength $row] + 1) / 2}]
            set west [lrange $row 0 [expr {$half - 1}]]
            set east [lrange $row $half end]
            if {$bin % 2} {
                set west [lreverse $west]
            } else {
                set east [lreverse $east]
            }
            lappend up {*}$west
            set down [concat $east $down]
        }
        set order [lmap item [concat $up $down] { lindex $item 0 }]
        # A chain that ended on a crossing receiver would carry its unsettled value to scan_out.
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0 && [receives_crossing [lindex $order $index] $clock]} {incr index -1} {}
        if {$index < 0} { error "chain of $clock has no flop that may end it" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        lappend chains $clock $order
    }
}
if {[llength $chains] != 2 * $chain_count} { error "made [expr {[llength $chains] / 2}] chains, not $chain_count" }

# STITCH
# Each scan port gets a buffer of its own beside it, so that no port drives or loads a chain directly.
# New cells and nets take no brackets in their names, which parasitics files would read as bus bits.
proc port_buffer {port name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [$core yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Logic that drives nothing once a tied scan output is taken off it.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { drop_unloaded $input }
}

set index 0
foreach {clock order} $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block "scan_in\[$index\]"] }
    set buffer [port_buffer $port "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [$port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} { drop_unloaded $tied }
    set buffer [port_buffer $port "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    set net [odb::dbNet_create $block "scan_out\[$index\]"]
    [$buffer findITerm Y] connect $net
    $port connect $net
    puts "scan chain $index: $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr index
}
global_connect

# REPAIR
# The scan inputs add a load to every flop output, so nets that the chains lengthen are buffered again.
estimate_parasitics -placement
repair_design
repair_timing -setup

write_db $results/6_scan_stitch.odb
