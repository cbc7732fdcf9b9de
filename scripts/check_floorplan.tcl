source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc width {box} { um [expr {[$box xMax] - [$box xMin]}] }
proc height {box} { um [expr {[$box yMax] - [$box yMin]}] }

# UTILIZATION OF THE FREE AREA
# Taps and macros aside, the placed cells may lie up to six points above the outline's 56%, which
# leaves room for the buffers that placement adds, and at most two points below it.
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set free [expr {[width $core] * [height $core]}]
foreach inst $macros {
    set box [$inst getBBox]
    set free [expr {$free - ([width $box] + 2 * $macro_halo) * ([height $box] + 2 * $macro_halo)}]
}
set used [expr {$cell_area / $free}]
puts [format "utilization of the free area: %.1f%% (%.0f of %.0f um2)" [expr {100 * $used}] $cell_area $free]

# The window holds for a placed layout. A routed ECO layout, with its tree and hold cells, is held
# instead to one point above the layout that it started from (START_USED, in percent).
if {[info exists ::env(START_USED)]} {
    if {100 * $used > $::env(START_USED) + 1.0} {
        fail [format "utilization %.1f%% lies more than one point above the start's %.1f%%" [expr {100 * $used}] \
                  $::env(START_USED)]
    }
} elseif {$used < $utilization - 0.02 || $used > $utilization + 0.06} {
    fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $used}] \
              [expr {100 * ($utilization - 0.02)}] [expr {100 * ($utilization + 0.06)}]]
}
puts [format "core %.2f x %.2f um, height over width %.2f" [width $core] [height $core] [expr {[height $core] / [width $core]}]]

# KEEP-OUTS
# No row and no cell may enter the halo around a macro.
set halo [ord::microns_to_dbu $macro_halo]
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo + 1}]
    set bottom [expr {[$box yMin] - $halo + 1}]
    set right [expr {[$box xMax] + $halo - 1}]
    set top [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
            fail "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set area [$other getBBox]
        if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
            fail "[$other getName] enters the halo of [$inst getName]"
        }
    }
}

# MACRO ORIENTATION
# Zone banks stand upright with their pins east. Every cache bank faces the hit logic between the
# two data columns, so its pin edge lies on the side nearer the middle of the cluster.
set data_x {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend data_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set middle [expr {([tcl::mathfunc::min {*}$data_x] + [tcl::mathfunc::max {*}$data_x]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set pins_east [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
    set orientation [$inst getOrient]
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        if {$orientation ni {R0 MY} || !$pins_east} {
            fail "zone bank [$inst getName] is $orientation with its pins [expr {$pins_east ? "east" : "west"}]"
        }
    } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$orientation ni {R0 MY MX R180} || $pins_east != ($centre < $middle)} {
            fail "cache bank [$inst getName] ($orientation) does not face the hit logic"
        }
    }
}

# PIN SIDES
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    switch -glob -- $name {
        fe_* { set side west }
        be_* { set side east }
        axi_* { set side north }
        default { set side south }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                     [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$found ne $side} { fail "pin $name lies $found, not $side" }
}

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7, and M8 and M9 carry only the supplies.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    set highest [lindex [split $range -] 1]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_signal} { fail "the flow routes up to $highest" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { fail "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { fail "special net [$net getName] is no supply" }
}

# SCAN CHAINS
# Each chain runs from its scan_in port through buffers and scan flops to its scan_out port, holds
# flops of one clock only, and does not end on the first stage of a synchronizer.
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [driver $net]
        if {$inst eq ""} { return "" }
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}
# The scan inputs and scan outputs reached from a net through buffers and inverters. Repair also
# takes the clock inverters (CKINVDC) as plain inverters on data nets.
proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found $bterm } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set clocks {}
    set last ""
    set length 0
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} { fail "chain $chain forks or breaks after [expr {$last eq "" ? "its port" : [$last getName]}]"; break }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$load getName]" }
            break
        }
        set last [$load getInst]
        lappend clocks [clock_root [[$last findITerm CLK] getNet]]
        set net [[$last findITerm QN] getNet]
        if {[incr length] > 100000} { fail "chain $chain loops"; break }
    }
    incr on_chains $length
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} { fail "chain $chain mixes the clocks $clocks" }
    if {$last ne "" && [regexp {(^|\.)(run_)?meta(\\?\[\d+\\?\])?\$} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "scan chain $chain: $clocks, $length flops"
}
# Spare flops stay off the chains only while clock, data, scan enable and scan input all sit on their
# cluster's tie. A flop that a fix has taken counts as any other.
proc tied_spare {inst} {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} { return 0 }
    foreach pin {CLK D SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_lo"} { return 0 }
    }
    return 1
}
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [tied_spare $inst]} continue
    incr flops
}
if {$on_chains != $flops} { fail "$on_chains of $flops scan flops lie on the chains" }
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { fail "[$inst getName] is no scan flop" }
}

# RELEASED FLOORPLAN
# A stepping keeps the released outline, macros and pins. Their list is written from the released
# layout (FLOORPLAN_OUT), and every entry of it must stand unchanged in this one (FLOORPLAN_REFERENCE).
set floorplan {}
foreach {kind box} [list die [$block getDieArea] core $core] {
    lappend floorplan [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
    lappend floorplan [list macro [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend floorplan [list pin [$bterm getName] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set floorplan [lsort -unique $floorplan]
if {[info exists ::env(FLOORPLAN_OUT)]} {
    set file [open $::env(FLOORPLAN_OUT) w]
    puts $file [join $floorplan \n]
    close $file
}
if {[info exists ::env(FLOORPLAN_REFERENCE)]} {
    set file [open $::env(FLOORPLAN_REFERENCE)]
    set reference [lsort -unique [split [string trim [read $file]] \n]]
    close $file
    if {![llength $reference]} { fail "the released floorplan list $::env(FLOORPLAN_REFERENCE) is empty" }
    foreach entry $reference {
        if {$entry ni $floorplan} { fail "released [lrange $entry 0 1] differs: $entry" }
    }
    foreach entry $floorplan {
        if {$entry ni $reference} { fail "[lrange $entry 0 1] is not in the released floorplan: $entry" }
    }
    puts "released floorplan compared: [llength $reference] entries"
}

if {$failures} {
    puts "$failures floorplan or scan targets missed"
    exit 1
}
puts "floorplan and scan targets met"
