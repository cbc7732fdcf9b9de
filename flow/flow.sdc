source constraints/func.sdc

# SCAN ENABLE
# The layout leaves scan_en free, so that both the capture paths and the shift paths of the scan
# flops are timed and get hold repair. The sign-off modes hold scan_en constant, so its own paths
# are not timed here and it is only buffered for its load.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# PORT HOLD MARGIN
# Sign-off sets the port budgets against a reference register chosen in a session of one corner,
# while the layout loads both corners and may choose another one. At the fast corner the two were
# seen 4 ps apart, so the input ports arrive 6 ps earlier here for hold.
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[15]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {rst_n reg_rst_n scan_en scan_in[15]} || [string match csr_* [get_name $port]]} continue
    lappend core_inputs $port
}
set_input_delay {*}$core -min -6 $core_inputs
set_input_delay {*}$register -min -6 $register_inputs
