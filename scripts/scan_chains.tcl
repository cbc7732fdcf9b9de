source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# The scan inputs and scan outputs reached from a net through buffers and inverters, each with the
# number of inversions on the way.
proc chain_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $iterm $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# CHAIN ORDER
# Every flop inverts, since the scan flop has only QN. The polarity of a flop is that of its QN
# against the bit on its scan input port.
set lengths {}
set inverted {}
set probes {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set position 0
    while {1} {
        set loads [chain_loads $net $inversions]
        if {[llength $loads] != 1} { error "chain $chain forks or breaks after position $position" }
        lassign [lindex $loads 0] load inversions
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} { error "chain $chain ends at [$load getName]" }
            break
        }
        set inst [$load getInst]
        incr inversions
        set name [string map {\\ {}} [$inst getName]]
        lappend probes "    expect_flop($chain, $position, [expr {$inversions % 2}], dut.\\$name .QN);"
        set net [[$inst findITerm QN] getNet]
        if {[incr position] > 100000} { error "chain $chain loops" }
    }
    lappend lengths $position
    lappend inverted [expr {$inversions % 2}]
    puts "scan chain $chain: $position flops"
}

# TESTBENCH INCLUDE
set out [open $::env(CHAINS) w]
puts $out "localparam int LENGTH \[16\] = '{[join $lengths {, }]};"
puts $out "localparam bit INVERTED \[16\] = '{[join $inverted {, }]};"
puts $out "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $out ""
puts $out "task automatic check_flops();"
puts $out [join $probes \n]
puts $out "endtask"
close $out
