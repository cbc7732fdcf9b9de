set input 6_scan_stitch.odb
source flow/open.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $results/reports/place_wns.txt
report_tns -digits 3 > $results/reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/place_paths.txt
report_design_area > $results/reports/place_area.txt

write_db $results/7_detail_place.odb
write_def $results/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/placed.v
