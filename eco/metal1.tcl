set input 0_start.odb
set corners {slow fast}
set ::clock_tree_built 1
set constraints constraints/func_832.sdc
source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]

# SCAN ENABLE
# As in the earlier rounds, scan_en is left free so that the shift paths are timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

foreach corner $corners { read_spef -corner $corner $results/0_start.spef }
report_stage metal1_start
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# PATCH
# Each changed register input is op(L, N) of two layout nets, with the ways to build each op from
# the spare types.
source $results/metal_patch.tcl
global_route -start_incremental

# Names in the patch are the netlist's, without the escapes that the database keeps before brackets.
set nets [dict create]
foreach net [$block getNets] { dict set nets [string map {\\ {}} [$net getName]] $net }
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }

# FREE SPARES
# A spare is free while every input sits on its cluster's tie net and its output drives nothing.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_} [$inst getName]] || [string match *_tie [$inst getName]]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_c*_lo [$net getName]])} { set tied 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set tied 0 }
    }
    if {$tied} { dict lappend free [[$inst getMaster] getName] $inst }
}

proc nearest_spare {master x y taken} {
    set best ""
    set best_distance 0
    foreach inst [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
        if {[lsearch -exact $taken $inst] >= 0} continue
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    list $best $best_distance
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    list [$box xMin] [$box yMin]
}

# CHOICE OF SPARES
# Each term is built near the middle of its register and the drivers of L and N. Every gate after
# the first is taken nearest the gate before it, and the way is chosen whose chain of wire, from that
# middle through the gates to the register, is shortest.
set taken {}
set used {}
set touched [dict create]
set new_nets 0
foreach term $terms {
    lassign $term register old op term_net
    set endpoint [dict get $instances $register]
    set l_net [dict get $nets $old]
    set n_net [expr {$term_net eq "" ? "" : [dict get $nets $term_net]}]
    set points [list [center $endpoint] [driver_center $l_net]]
    if {$n_net ne ""} { lappend points [driver_center $n_net] }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lassign [center $endpoint] ex ey
    set best ""
    foreach build [dict get $builds $op] {
        set picks {}
        set cost 0
        set from [list $x $y]
        foreach gate $build {
            lassign [nearest_spare [lindex $gate 0] {*}$from [concat $taken $picks]] inst distance
            if {$inst eq ""} {
                set cost ""
                break
            }
            lappend picks $inst
            incr cost $distance
            set from [center $inst]
        }
        if {$cost ne ""} { incr cost [expr {abs([lindex $from 0] - $ex) + abs([lindex $from 1] - $ey)}] }
        if {$cost ne "" && ($best eq "" || $cost < $best_cost)} {
            set best [list $build $picks]
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "no free spares for $op at $register" }
    lassign $best build picks
    lappend taken {*}$picks

    # WIRING
    # Spare inputs leave the tie for L, N or the output of the gate before, and the last gate's output
    # takes the register's data pin.
    set outputs {}
    foreach gate $build inst $picks {
        lassign $gate master inputs
        $inst setDoNotTouch 0
        foreach pin [dict get $spare_pins $master] input $inputs {
            set iterm [$inst findITerm $pin]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            switch -- $input {
                L { set net $l_net }
                N { set net $n_net }
                default { set net [lindex $outputs $input] }
            }
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        set net [odb::dbNet_create $block eco_metal_net_$new_nets]
        incr new_nets
        [$inst findITerm Y] connect $net
        dict set touched [$net getName] 1
        lappend outputs $net
        lappend used [list [$inst getName] $master $register]
    }
    # Round 1 made the registers untouchable for repair, which also stops this edit.
    set held [$endpoint isDoNotTouch]
    $endpoint setDoNotTouch 0
    set data [$endpoint findITerm D]
    $data disconnect
    $data connect [lindex $outputs end]
    $endpoint setDoNotTouch $held
    puts "metal1: $register = $op\($old, $term_net\) on [join [lmap inst $picks { $inst getName }] { }]"
}

# ROUTING OF WHAT CHANGED
# No cell moves and the fillers stay, so only the nets whose pins changed are routed again.
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal1: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $results/reports/metal1_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/metal1_drc.rpt -verbose 1
set report [open $results/reports/metal1_drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
close $report
if {$violations} { error "$violations routing violations left" }
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/metal1_grid_$net.rpt
}

# OUTPUTS
write_db $results/1_metal1.odb
write_def $results/metal1.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/metal1.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/metal1.spef
foreach corner $corners { read_spef -corner $corner $results/metal1.spef }
report_stage metal1
set file [open $results/reports/metal1_figures.txt a]
foreach spare $used { puts $file "spare_used [join $spare { }]" }
puts $file "rerouted_nets [dict size $touched]"
dict for {name value} $touched { puts $file "rerouted $name" }
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/metal1_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/metal1_hold_paths.txt
set file [open $results/reports/metal1_term_paths.txt w]
close $file
foreach term $terms {
    set pin [get_pins "[[dict get $instances [lindex $term 0]] getName]/D"]
    report_checks -path_delay max -to $pin -digits 3 >> $results/reports/metal1_term_paths.txt
    report_checks -path_delay min -to $pin -digits 3 >> $results/reports/metal1_term_paths.txt
}
