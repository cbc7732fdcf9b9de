set input 8_cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $results/reports/congestion_first.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# REPAIR ON ROUTED WIRES
# As at the clock tree, hold is repaired only where it misses.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routing_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion.rpt
check_placement -verbose

# CONGESTION
# The router stops on overflow. Gcell edges that only eat into the reserve of the layer adjustment are
# listed in the report and counted for the run table.
set report [open $results/reports/congestion.rpt]
set crowded [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
close $report

# ANTENNAS
check_antennas -report_file $results/reports/antennas_global.rpt

# TIMING
estimate_parasitics -global_routing
set figures [report_stage global_route]
set file [open $results/reports/global_route_figures.txt a]
puts $file "edges_over_reserve $crowded"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/global_route_hold_paths.txt

write_db $results/9_global_route.odb
