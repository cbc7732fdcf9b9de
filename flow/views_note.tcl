set results $::env(RESULTS)
set design $::env(TOP)

proc facts {file} {
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} { dict set found [lindex $line 0] [lrange $line 1 end] }
    }
    close $channel
    return $found
}

set note [open $results/README.txt w]
set revision [string map {_f1_spares " MHz with the response ID check and spare cells" _f1 " MHz with the response ID check"
                          _f2 " MHz with the revision field in the ID register" _lp_f3 " MHz low-power stepping with the flush fix"
                          _lp " MHz low-power stepping" 938 "937.5 MHz speed grade"} $::env(REVISION)]
if {![string match "* MHz *" $revision]} { append revision " MHz" }
puts $note "Euonymus-FTL hand-off views, $revision revision, core period $::env(CORE_PERIOD) ps"
puts $note "Written from $::env(DATABASE)"
puts $note ""

# CONTENTS
foreach {file use} [list \
    $design.gds        "layout, with the SRAMs as empty cells (the kit has no layout for them)" \
    $design.lef        "abstract: signal pins on the edges, VDD and VSS straps on M9, M1 to M9 blocked" \
    $design.v          "netlist without taps and fillers" \
    $design.def        "routed layout, from which the pin order and the chains are traced" \
    ${design}_ss.lib   "timing model of the functional mode at SS 0.63 V 100 C, for setup" \
    ${design}_ff.lib   "timing model of the functional mode at FF, for hold" \
    ${design}_ss.spef  "parasitics for timing at SS" \
    ${design}_tt.spef  "parasitics for power and static drop at TT" \
    ${design}_ff.spef  "parasitics for timing at FF" \
    ${design}_func.sdc "constraints of the functional mode" \
    ${design}_shift.sdc "constraints of scan shift, both clocks at 100 MHz" \
    pin_order.txt      "ports by edge, checked equal to doc/pin_order.txt"] {
    puts $note [format "%-24s %s" $file $use]
}

# ESTIMATES
puts $note ""
puts $note "Estimates"
puts $note "The SRAMs have a typical timing view only, which every corner reads with a 10% derate."
puts $note "These figures rest on it and are estimates:"
set stable {}
foreach corner {ss ff} {
    set model ${design}_$corner.lib
    set sram [facts $results/reports/sram_${design}_$corner.txt]
    set min_period [lindex [dict get $sram min_period] 0]
    set sram_period [lindex [dict get $sram sram_period] 0]
    if {$sram_period >= $min_period - 0.01} {
        puts $note "- $model, minimum_period of clk ($min_period ps): its path runs\
                    [join [dict get $sram sram_path] { to }]."
    } else {
        lappend stable "$model, minimum_period of clk ($min_period ps). The SRAM paths need $sram_period ps."
    }
    foreach {side template} {earliest min_clock_tree_path latest max_clock_tree_path} {
        set registers [lindex [dict get $sram ${side}_registers] 0]
        set macro [dict get $sram ${side}_sram]
        set sram_first [expr {$side eq "earliest" ? [lindex $macro 0] < $registers : [lindex $macro 0] > $registers}]
        if {$sram_first} {
            puts $note "- $model, $template of clk: its sink is the SRAM clock pin [lindex $macro 1]."
        } else {
            lappend stable "$model, $template of clk, whose sink is a register."
        }
    }
    if {[lindex [dict get $sram port_paths_through_sram] 0] > 0} {
        puts $note "- $model, the port arcs that pass through an SRAM."
    } else {
        lappend stable "$model, every port arc. None passes through an SRAM."
    }
}
puts $note "- ${design}_*.spef, the [dict get $sram sram_nets] nets on SRAM pins. The SRAMs are abstracts with no metal"
puts $note "  inside, so these nets end on the abstracts' pin shapes, and wires over an SRAM see nothing of it"
puts $note "  below M5."
puts $note ""
puts $note "These figures do not rest on the SRAM view:"
foreach line $stable { puts $note "- $line" }
puts $note "- ${design}_*.spef, every other net. The kit has one set of extraction rules, so the three"
puts $note "  files differ only in rounding."

# SCAN CHAINS
# Chain n runs from scan_in[n] to scan_out[n]. An inverted chain gives out the complement of what
# went in, because the scan flops have only QN.
set channel [open $results/reports/scan_chains.svh]
set chains [read $channel]
close $channel
regexp {LENGTH \[16\] = '\{([^\}]*)\}} $chains -> lengths
regexp {INVERTED \[16\] = '\{([^\}]*)\}} $chains -> inverted
puts $note ""
puts $note "Scan chains, traced from the DEF"
puts $note [format "%-6s %-8s %6s  %s" chain clock flops output]
set chain 0
foreach length [split $lengths ,] flip [split $inverted ,] {
    puts $note [format "%-6d %-8s %6d  %s" $chain [expr {$chain == 15 ? "reg_clk" : "clk"}] [string trim $length] \
                    [expr {[string trim $flip] ? "inverted" : "as shifted in"}]]
    incr chain
}
close $note
