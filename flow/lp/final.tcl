set input 10_detail_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# SPARE ROOM
# The sites that placement kept free for the spare clusters go back to the fill.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# FILL
# Plain fillers only, because the decaps carry M1 shapes that could meet the routed pin wires. The
# fillers add nothing but the rails that the rows already have.
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
check_antennas -report_file $results/reports/final_antennas.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/final_grid_$net.rpt
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
report_checks -path_delay max -group_path_count 20 -format end > $results/reports/final_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/final_hold_paths.txt
report_clock_skew -digits 1 > $results/reports/final_skew.txt

# OUTPUTS
write_db $results/11_final.odb
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/final.v
