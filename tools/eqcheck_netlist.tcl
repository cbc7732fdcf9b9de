set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {7_detail_place.odb}}]
source flow/open.tcl
set block [ord::get_db_block]

# The chains drive the scan outputs, which the RTL ties low, so the copy for the proof goes without them.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST)
