set input 4_scan_swap.odb
source flow/open.tcl

# PORT BUFFERS
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

report_worst_slack -max -digits 3
report_tns -digits 3
write_db $results/5_global_place.odb
