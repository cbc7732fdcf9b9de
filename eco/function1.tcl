set input 0_start.odb
set corners {slow fast}
set ::clock_tree_built 1
set constraints constraints/func_832.sdc
source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# As in round 1, scan_en is left free so that the shift paths are timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

foreach corner $corners { read_spef -corner $corner $results/0_start.spef }
report_stage function1_start
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# PATCH
# The lists of new cells, nets and pin connections come from comparing the layout's netlist with the
# synthesis of the patched RTL.
source $results/function1_patch.tcl

# Round 1 left its clock nets and registers untouchable for repair, which would also stop the edits.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Names in the patch are the netlist's, without the escapes that the database keeps before brackets.
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [string map {\\ {}} [$net getName]] $net }

# New logic on an input port takes a buffer of its own from the port's net, so that it does not
# inherit the hold delay that the port's existing loads sit behind.
set port_buffers {}
proc patch_net {name} {
    if {[string match PORT:* $name]} {
        set port [string range $name 5 end]
        set name eco_port_[regsub -all {\W} $port _]
        if {![dict exists $::nets $name]} {
            set port_net [[$::block findBTerm $port] getNet]
            set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
            set net [odb::dbNet_create $::block $name]
            dict set ::nets $name $net
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
            dict set ::touched [$port_net getName] 1
            dict set ::touched $name 1
            lappend ::port_buffers $buffer
        }
        return [dict get $::nets $name]
    }
    if {![dict exists $::nets $name]} {
        set net [odb::dbNet_create $::block $name]
        dict set ::nets $name $net
        dict set ::touched [$net getName] 1
    }
    return [dict get $::nets $name]
}

proc patch_inst {name} {
    if {![dict exists $::instances $name]} { error "patch names a cell that the layout lacks: $name" }
    return [dict get $::instances $name]
}

# Nets whose pins change are routed again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set ::touched [$net getName] 1 }
}

# NEW LOGIC
set added {}
foreach cell $new_cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set instances $name $inst
    lappend added $inst
}
foreach connection $connections {
    lassign $connection name pin net
    set net [patch_net $net]
    [[patch_inst $name] findITerm $pin] connect $net
    touch $net
}

set added [concat $added $port_buffers]

# NEW REGISTERS
# Each becomes the scan flop of its size and flavour, as in the 800 MHz layout. Its place, clock leaf,
# scan enable and chain position are those of the nearest core-clock flop on an ungated leaf, so the
# tree keeps its buffers and the chain only grows by one.
proc ungated {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_registers {}
foreach flop $new_flops {
    lassign $flop name master output
    regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> size flavour
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict set instances $name $inst
    [$inst findITerm QN] connect [patch_net $output]
    lappend added $inst
    lappend new_registers $inst
}

# REWIRED ENDPOINTS
foreach rewire $rewires {
    lassign $rewire name pin net
    set iterm [[patch_inst $name] findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set net [patch_net $net]
    $iterm connect $net
    touch $net
}

# DEAD LOGIC
# Gates left without a load are taken out, until none is left. Registers, clock gates, SRAMs, ties
# and the clock tree stay.
set removed 0
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(SDF|DFF|ICG|TIE|TAPCELL|FILL|DECAP)} [$master getName]]} continue
        set live 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} { set live 1 }
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set live 1 }
            } else {
                lappend inputs $net
            }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
                dict unset touched [$net getName]
                dict unset nets [string map {\\ {}} [$net getName]]
                odb::dbNet_destroy $net
            }
        }
        foreach net $inputs { touch $net }
        odb::dbInst_destroy $inst
        incr removed
        set sweeping 1
    }
}
puts "function1: [llength $new_cells] gates, [llength $port_buffers] port buffers and [llength $new_registers] registers added, $removed gates removed"

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean of the cells that it connects to, the new ones taken from the pass
# before, and legalization then finds the free sites nearest to it.
# Nets that carry the AXI response ports' late arrivals pull four times as hard as the others, so
# that the select and its registers gather between the ports and the flops that they feed.
set late [dict create]
set frontier [lmap buffer $port_buffers { [$buffer findITerm Y] getNet }]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {[dict exists $late [$net getName]]} continue
        dict set late [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [lsearch -exact $added $inst] < 0} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set frontier $next
}

foreach inst $added { $inst setLocation 0 0 }
set placed [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
            # A new register sits by the logic that drives it, since its output has slack to spare.
            if {[lsearch -exact $new_registers $inst] >= 0 && [[$iterm getMTerm] getName] ne "D"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
                lassign [center $neighbour] x y
                set weight [expr {[dict exists $late [$net getName]] ? 4 : 1}]
                lappend xs {*}[lrepeat $weight $x]
                lappend ys {*}[lrepeat $weight $y]
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
# A port buffer sits at its pin, as the layout's own input buffers do, and drives the wire inward.
foreach buffer $port_buffers {
    set port [lindex [[[$buffer findITerm A] getNet] getBTerms] 0]
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 2000)}]
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} { error "no place found for [$inst getName]" }
}

# CLOCK AND CHAIN OF THE NEW REGISTERS
foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {![ungated [[$other findITerm CLK] getNet]]} continue
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no flop on an ungated clock leaf" }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set chain_input [[$best findITerm SI] getNet]
    touch $chain_input
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_input
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    puts "function1: [$inst getName] on clock leaf [[[$best findITerm CLK] getNet] getName], ahead of [$best getName] in its chain"
}

# LEGALIZATION
# New cells find free sites, and only the cells in their way may move.
set locked {}
set added_names [dict create]
foreach inst $added { dict set added_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose
foreach inst $added {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ROUTING OF WHAT CHANGED
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "function1: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $results/reports/function1_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/function1_drc.rpt -verbose 1
set report [open $results/reports/function1_drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
close $report
if {$violations} { error "$violations routing violations left" }

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $results/1_function1.odb
write_def $results/function1.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/function1.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/function1.spef
foreach corner $corners { read_spef -corner $corner $results/function1.spef }
report_stage function1
set file [open $results/reports/function1_figures.txt a]
puts $file "added_gates [llength $new_cells]"
puts $file "added_port_buffers [llength $port_buffers]"
puts $file "added_registers [llength $new_registers]"
puts $file "removed_gates $removed"
puts $file "rerouted_nets [dict size $touched]"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/function1_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/function1_hold_paths.txt
