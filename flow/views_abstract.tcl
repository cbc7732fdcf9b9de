source flow/settings.tcl
set results $::env(RESULTS)
set design $::env(TOP)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_db $::env(DATABASE)

# ABSTRACT, NETLIST AND DEF
# Signals use every layer up to M7 and the supply mesh takes M8 and M9, so the abstract blocks each
# layer over the whole die and leaves only the pins open.
write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/$design.v
write_def $results/$design.def
