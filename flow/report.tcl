# STAGE FIGURES
# Each stage from the clock tree on writes one file of figures for the run table. Taps, fillers and
# decaps are not counted as cells.
proc report_stage {stage} {
    set block [ord::get_db_block]
    set cells 0
    set hold_cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match hold* [$inst getName]]} { incr hold_cells }
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set figures [dict create stage $stage]
    foreach {key command} {wns {report_worst_slack -max -digits 3} tns {report_tns -digits 3}
                           hold {report_worst_slack -min -digits 3}} {
        with_output_to_variable text { {*}$command }
        dict set figures ${key}_ps [lindex $text end]
    }
    dict set figures cell_area_um2 [format %.1f $area]
    dict set figures cells $cells
    dict set figures hold_cells $hold_cells
    dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
    set file [open $::results/reports/${stage}_figures.txt w]
    dict for {key value} $figures { puts $file "$key $value" }
    close $file
    puts "figures: $figures"
    return $figures
}
