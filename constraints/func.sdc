# CLOCKS
# The 832 MHz revisions and the 937.5 MHz grade set core_period before they read this file.
if {![info exists core_period]} {
    set core_period 1250
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# SCAN PORTS
# The chains carry no data in this mode. Their ports get a short budget on the clock of their own
# chain (chain 15 holds the register-clock flops), so that no path is left untimed.
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? $register : $core}]
    set_input_delay {*}$clock -max 300 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 300 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
