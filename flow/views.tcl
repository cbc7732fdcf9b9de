source flow/settings.tcl
set results $::env(RESULTS)
set design $::env(TOP)
set corner $::env(CORNER)
set name ${design}_[string tolower $corner]

# LIBRARIES
# Each corner has a session of its own. With several corners loaded, the fast model would take the
# slow corner's clock-to-output and hide hold misses at the chip.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
set libraries [dict get [dict create SS $slow_libs TT {} FF $fast_libs] $corner]
foreach lib $libraries { read_liberty $lib }

read_db $::env(DATABASE)

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$name.spef

# The typical corner serves power and drop at the chip, so it gets parasitics alone.
if {$corner eq "TT"} { exit }
read_spef $results/$name.spef

# CONSTRAINTS
# The functional mode at the revision's own period. The clock ports get no driving cell here, because
# the model would otherwise count it into every arc.
set ::clock_tree_built 1
set core_period $::env(CORE_PERIOD)
set clock_port_driver 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {abs([get_property [get_clocks clk] period] - $core_period) > 0.01} {
    error "clk has a period of [get_property [get_clocks clk] period] ps, not $core_period"
}

# TIMING MODEL
write_timing_model -library_name ${design}_$::env(REVISION)_[string tolower $corner] -cell_name $design \
    $results/$name.lib

# FIGURES ON THE SRAM VIEWS
# The SRAMs have a typical view only. These facts tell which figures of the model rest on it.
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock"]
set facts [open $results/reports/sram_$name.txt w]

with_output_to_variable text { report_clock_min_period -clocks clk }
regexp {period_min = ([-0-9.]+)} $text -> min_period
puts $facts "min_period $min_period"
set paths [concat [find_timing_paths -path_delay max -through $macro_outputs] \
               [find_timing_paths -path_delay max -to $macro_inputs]]
set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
puts $facts "sram_period [format %.2f [expr {$core_period - [get_property $worst slack]}]]"
puts $facts "sram_path [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"

set port_paths 0
foreach side {max min} {
    incr port_paths [llength [find_timing_paths -path_delay $side -from [all_inputs] -through $macro_outputs]]
    incr port_paths [llength [find_timing_paths -path_delay $side -from [all_inputs] -to $macro_inputs]]
    incr port_paths [llength [find_timing_paths -path_delay $side -through $macro_outputs -to [all_outputs]]]
}
puts $facts "port_paths_through_sram $port_paths"

set register_clocks [lmap pin [all_registers -clock_pins -rise_clock clk] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
    set pin
}]
foreach {group pins} [list registers $register_clocks sram $macro_clocks] {
    set early [lsort -real -index 0 [lmap pin $pins { list [get_property $pin arrival_min_rise] [get_full_name $pin] }]]
    set late [lsort -real -index 0 [lmap pin $pins { list [get_property $pin arrival_max_rise] [get_full_name $pin] }]]
    puts $facts "earliest_$group [lindex $early 0]"
    puts $facts "latest_$group [lindex $late end]"
}
puts $facts "sram_nets [llength [get_nets -of_objects [concat $macro_inputs $macro_outputs]]]"
close $facts
