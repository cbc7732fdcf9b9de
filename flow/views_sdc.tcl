source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS OF ONE MODE
# The port budgets refer to the register whose clock arrival lies nearest the mean at SS, as in
# sign-off. The functional period is set before the mode's file is read.
set ::clock_tree_built 1
set core_period $::env(CORE_PERIOD)
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
if {$::env(MODE) eq "func" && abs([get_property [get_clocks clk] period] - $core_period) > 0.01} {
    error "clk has a period of [get_property [get_clocks clk] period] ps, not $core_period"
}
write_sdc -no_timestamp $::env(SDC)
