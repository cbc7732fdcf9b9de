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

# ORDER BY CLOCK BRANCH
# A scan input fed from a flop under another clock gate sees the skew between the two branches, and
# hold repair then pads it. So each chain takes the flops of one branch (the net on their clock pins)
# in a row, and moves to another branch only between groups. A branch larger than a tree leaf is cut
# into pieces by location, because the tree gives its far ends separate leaves anyway.
#
# The pieces are cut into vertical strips, one per chain, west to east, by their centers, and a strip
# is closed at its share of the flops, so the chains stay equal. A chain climbs through the pieces in
# the west half of its strip and comes down through the east half, so both of its ends lie near the
# south edge, where the scan ports are.
set piece_limit 24
set bin_height [ord::microns_to_dbu 5.4]

# Cut a list of {inst x y} into pieces of at most piece_limit, halving across the longer side.
proc pieces {members limit} {
    if {[llength $members] <= $limit} { return [list $members] }
    set xs [lmap item $members { lindex $item 1 }]
    set ys [lmap item $members { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [pieces [lrange $sorted 0 [expr {$half - 1}]] $limit] [pieces [lrange $sorted $half end] $limit]
}

proc mean {members index} {
    set sum 0
    foreach item $members { incr sum [lindex $item $index] }
    expr {$sum / [llength $members]}
}

# A piece in the order of travel: rows of bin_height, snaking east and west, upward or downward.
proc travel {members upward} {
    set rows [dict create]
    foreach item $members {
        dict lappend rows [expr {[lindex $item 2] / $::bin_height}] $item
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {$flip} { set line [lreverse $line] }
        lappend order {*}$line
        set flip [expr {!$flip}]
    }
    expr {$upward ? $order : [lreverse $order]}
}

set chains {}
set branch_hops 0
foreach {clock count} [list clk $core_chains reg_clk $register_chains] {
    set branches [dict create]
    foreach inst [dict get $flops $clock] {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[center $inst]]
    }
    set all {}
    dict for {branch members} $branches {
        foreach piece [pieces $members $piece_limit] {
            lappend all [list [mean $piece 1] [mean $piece 2] $branch $piece]
        }
    }
    set all [lsort -integer -index 0 $all]
    set total [llength [dict get $flops $clock]]
    set size [expr {$total / $count}]

    # pieces into strips, a piece split where a strip is full
    set strips {}
    set strip {}
    set filled 0
    set closed 0
    foreach piece $all {
        lassign $piece x y branch members
        set members [lsort -integer -index 1 $members]
        while {$filled + [llength $members] > $size} {
            set take [expr {$size - $filled}]
            set head [lrange $members 0 [expr {$take - 1}]]
            if {$take > 0} { lappend strip [list [mean $head 1] [mean $head 2] $branch $head] }
            lappend strips $strip
            set strip {}
            set filled 0
            set members [lrange $members $take end]
            set size [expr {($closed + 2) * $total / $count - ($closed + 1) * $total / $count}]
            incr closed
        }
        if {[llength $members]} {
            lappend strip [list [mean $members 1] [mean $members 2] $branch $members]
            incr filled [llength $members]
        }
    }
    if {[llength $strip]} { lappend strips $strip }

    foreach strip $strips {
        set middle [lindex [lsort -integer [lmap piece $strip { lindex $piece 0 }]] [expr {[llength $strip] / 2}]]
        set up {}
        set down {}
        foreach piece [lsort -integer -index 1 $strip] {
            if {[lindex $piece 0] < $middle || ([lindex $piece 0] == $middle && [llength $up] <= [llength $down])} {
                lappend up $piece
            } else {
                set down [concat [list $piece] $down]
            }
        }
        set order {}
        set previous ""
        foreach piece $up {
            lappend order {*}[lmap item [travel [lindex $piece 3] 1] { lindex $item 0 }]
            if {$previous ne "" && $previous ne [lindex $piece 2]} { incr branch_hops }
            set previous [lindex $piece 2]
        }
        foreach piece $down {
            lappend order {*}[lmap item [travel [lindex $piece 3] 0] { lindex $item 0 }]
            if {$previous ne "" && $previous ne [lindex $piece 2]} { incr branch_hops }
            set previous [lindex $piece 2]
        }
        # A chain that ended on a crossing receiver would carry its unsettled value to scan_out.
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0 && [receives_crossing [lindex $order $index] $clock]} {incr index -1} {}
        if {$index < 0} { error "chain of $clock has no flop that may end it" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        lappend chains $clock $order
    }
}
puts "scan chains: $branch_hops hops between clock branches"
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
