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
# CLOCKED
# The first spare flop takes a clock leaf and a data net, as a fix would, but stays off the chains.
if {$::env(FAULT) eq "clocked"} {
    set spare [$block findInst spare_c00_flop]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
            set leaf $net
            break
        }
    }
    set data [[[$block findInst spare_c00_inv_0] findITerm A] getNet]
    foreach iterm [$block getITerms] {
        if {[$iterm isOutputSignal] && ![string match spare_* [[$iterm getInst] getName]] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "SIGNAL"} {
            set data [$iterm getNet]
            break
        }
    }
    foreach {pin net} [list CLK $leaf D $data] {
        [$spare findITerm $pin] disconnect
        [$spare findITerm $pin] connect $net
    }
}
write_def $::env(OUT)
