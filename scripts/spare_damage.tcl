source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# UNTIED
# The first spare inverter's input moves from its tie to the net of a start cell's output.
if {$::env(FAULT) eq "untied"} {
    set spare [$block findInst spare_c00_inv_0]
    set net [[[$block findInst spare_c00_tie] findITerm L] getNet]
    foreach other [$block getInsts] {
        if {[string match spare_* [$other getName]] || [[$other getMaster] getType] ne "CORE"} continue
        foreach iterm [$other getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set taken [$iterm getNet] }
        }
        if {[info exists taken]} break
    }
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $taken
}

# GAP
# Every cluster in the north half of the core is taken out.
if {$::env(FAULT) eq "gap"} {
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[lindex [$inst getLocation] 1] > $middle} { odb::dbInst_destroy $inst }
    }
}
write_def $::env(OUT)
