source constraints/func.sdc

# SCAN ENABLE
# The layout leaves scan_en free and times it as data, so that both the capture and the shift
# paths of the scan flops get hold repair. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 500 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
