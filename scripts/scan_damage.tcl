source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# The flop on a net's scan path, past buffers.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# Flops 10, 11 and 12 of chain 3.
set flop [next_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set position 0} {$position < 10} {incr position} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
}
set first $flop
set second [next_flop [[$first findITerm QN] getNet]]
set third [next_flop [[$second findITerm QN] getNet]]

switch $::env(FAULT) {
    cut {
        # The eleventh flop loses its scan input, which a tie cell holds low.
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_cut_tie]
        set net [odb::dbNet_create $block scan_cut]
        [$tie findITerm L] connect $net
        [$first findITerm SI] disconnect
        [$first findITerm SI] connect $net
    }
    swap {
        # The eleventh and twelfth flops change places in the chain.
        set before [[$first findITerm SI] getNet]
        set first_out [[$first findITerm QN] getNet]
        set second_out [[$second findITerm QN] getNet]
        foreach {inst net} [list $second $before $first $second_out $third $first_out] {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $net
        }
    }
    default { error "unknown fault $::env(FAULT)" }
}
puts "$::env(FAULT): [$first getName] and [$second getName] in chain 3"
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST)
