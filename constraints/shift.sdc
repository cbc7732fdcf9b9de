# CLOCKS
# The tester drives both clock ports at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# SCAN PORTS
# The tester gets 4 ns of the 10 ns shift period on each side of the chains.
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? $register : $core}]
    set_input_delay {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
