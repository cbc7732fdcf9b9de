source constraints/func.sdc

# SCAN ENABLE
# The layout leaves scan_en free, so that both the capture paths and the shift paths of the scan
# flops are timed and get hold repair. The sign-off modes hold scan_en constant, so its own paths
# are not timed here and it is only buffered for its load.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
