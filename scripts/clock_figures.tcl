source flow/settings.tcl
set corner $::env(CORNER)

# LIBRARIES AND LAYOUT
# One corner a session, so that each corner's arrivals are its own.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set core_period $::env(CORE_PERIOD)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Latest arrival of the rising edge at each register clock pin of clk, with OCV, SRAMs and clock gates
# apart.
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        if {[string match *u_macro/* [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        dict set found [get_full_name $pin] $arrival
    }
    return $found
}
proc spread {found} {
    set values [dict values $found]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $mean $high
}

set sinks [arrivals [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]]
lassign [spread $sinks] low mean high

# PORT REGISTERS
# Registers on a timed path from an input port or to an output port.
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "input"} {
        lappend port_cells [get_full_name [get_cells -of_objects $start]]
    }
}
set port_sinks [dict filter $sinks script {pin arrival} {
    expr {[lsearch -exact $port_cells [string range $pin 0 [string last / $pin]-1]] >= 0}
}]
lassign [spread $port_sinks] port_low port_mean port_high
set port_offset [expr {max($port_high - $mean, $mean - $port_low)}]

# SRAM CLOCKS
set sram_arrivals {}
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    lappend sram_arrivals [get_property $pin arrival_max_rise]
}

# FIGURES
puts [format "corner %s" $corner]
puts [format "registers %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
          [dict size $sinks] $low $high $mean [expr {$high - $low}]]
puts [format "port registers %d, %.1f to %.1f ps, farthest %.1f ps from the mean of all registers" \
          [dict size $port_sinks] $port_low $port_high $port_offset]
puts [format "SRAM clock pins %d, %.1f to %.1f ps, %.1f ps ahead of the mean" [llength $sram_arrivals] \
          [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
          [expr {$mean - [tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]]
