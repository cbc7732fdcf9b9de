set input 9_global_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# DETAILED ROUTE
# Wires run on M2 to M7, and M1 only where a cell pin needs it.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/route_drc.rpt -verbose 1
set report [open $results/reports/route_drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
close $report
check_antennas -report_file $results/reports/antennas.rpt

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_detail_route.spef
read_spef $results/10_detail_route.spef
report_stage detail_route
set file [open $results/reports/detail_route_figures.txt a]
puts $file "router_violations $violations"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/detail_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/detail_route_hold_paths.txt
if {$violations} { error "$violations routing violations left" }

write_db $results/10_detail_route.odb
