set input 0_start.odb
set corners {slow fast}
set ::clock_tree_built 1
set constraints constraints/func_832.sdc
source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# As in the earlier rounds, scan_en is left free so that the shift paths are timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

foreach corner $corners { read_spef -corner $corner $results/0_start.spef }
report_stage spares_start
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# CLUSTER CONTENTS
# The kit has no two-input multiplexer, so AO22 with one of the inverters on the select stands in.
# The flop is the scan flop of the layout's own registers.
set cluster_cells {
    SDFHx1_ASAP7_75t_L flop
    AO22x1_ASAP7_75t_L ao22
    AOI21x1_ASAP7_75t_L aoi21
    OAI21x1_ASAP7_75t_L oai21
    BUFx4_ASAP7_75t_L buf
    NAND2x1_ASAP7_75t_L nand2
    NOR2x1_ASAP7_75t_L nor2
    INVx2_ASAP7_75t_L inv_0
    INVx2_ASAP7_75t_L inv_1
}
set tie_master TIELOx1_ASAP7_75t_L

# GRID
# Cluster centres stand on a grid of 10.8 um across and 21.6 um up the rows, which puts every site
# within 16.2 um of a grid point. At this pitch across, every edge of a channel between macro
# columns lies within 5.4 um of a column of points. A point inside a macro, a halo or a pin band
# moves to the nearest free sites, and is dropped if it lands within three quarters of a pitch across
# of a cluster already placed. A point on the rows always keeps its cluster, because crowded logic
# around it, such as the register file, is where fixes are most likely. Free sites are sought within
# half a pitch each way, then within a whole pitch, so that a crowded window leaves no hole of two
# pitches in the grid.
set pitch_x [ord::microns_to_dbu 10.8]
set pitch_y [ord::microns_to_dbu 21.6]
set pin_band [ord::microns_to_dbu $pin_channel]
set core [$block getCoreArea]
set band_box [list [expr {[$core xMin] + $pin_band}] [expr {[$core yMin] + $pin_band}] \
                  [expr {[$core xMax] - $pin_band}] [expr {[$core yMax] - $pin_band}]]

# FREE SITES
# Runs of filler cells, row by row. Only their sites take spares, so no start cell moves.
set runs [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set row_height 0
dict for {y list} $fillers {
    set list [lsort -integer -index 0 $list]
    dict set fillers $y $list
    set row {}
    set start ""
    foreach filler $list {
        lassign $filler x0 x1 inst
        if {$start ne "" && $x0 == $end} {
            set end $x1
            continue
        }
        if {$start ne ""} { lappend row [list $start $end $orient] }
        set start $x0
        set end $x1
        set orient [$inst getOrient]
        set row_height [[$inst getMaster] getHeight]
    }
    lappend row [list $start $end $orient]
    dict set runs $y $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A grid point on a row of cells, off the pin bands.
set row_boxes [lmap row [$block getRows] { $row getBBox }]
proc on_rows {x y} {
    if {![inside_band $x $y $x $y]} { return 0 }
    foreach box $::row_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

proc inside_band {x0 y0 x1 y1} {
    lassign $::band_box bx0 by0 bx1 by1
    expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}
}

# Nearest place of a cell of the given width to a point, in free sites off the pin bands.
proc nearest_place {gx gy width limit_x limit_y} {
    set best ""
    set best_distance [expr {$limit_x + $limit_y}]
    dict for {y row} $::runs {
        set dy [expr {abs($y + $::row_height / 2 - $gy)}]
        if {$dy > $limit_y || $dy >= $best_distance} continue
        set index 0
        foreach run $row {
            lassign $run x0 x1 orient
            if {$x1 - $x0 >= $width} {
                set x [expr {$gx - $width / 2}]
                set x [expr {max($x0, min($x1 - $width, $x))}]
                set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
                set dx [expr {abs($x + $width / 2 - $gx)}]
                set distance [expr {$dx + $dy}]
                if {$dx <= $limit_x && $distance < $best_distance && [inside_band $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} {
                    set best [list $x $y $orient $index]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    return $best
}

proc take_place {place width} {
    lassign $place x y orient index
    set row [dict get $::runs $y]
    lassign [lindex $row $index] x0 x1
    set pieces {}
    if {$x > $x0} { lappend pieces [list $x0 $x $orient] }
    if {$x + $width < $x1} { lappend pieces [list [expr {$x + $width}] $x1 $orient] }
    dict set ::runs $y [lreplace $row $index $index {*}$pieces]
}

# Fillers under a new cell give way to it. The sites that they leave beside it are filled again at the end.
proc clear_fillers {x y width} {
    set kept {}
    foreach filler [dict get $::fillers $y] {
        lassign $filler x0 x1 inst
        if {$x0 < $x + $width && $x1 > $x} {
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set ::fillers $y $kept
}

global_route -start_incremental

# SPARE CELLS
# Every input of a cluster is tied low by the cluster's own tie cell, and every output is left open.
# The flop's clock is tied too, so it adds no sink to the tree and draws no clock power. Its scan
# enable and scan input are tied, so it stays out of the chains; a fix that uses it takes a clock
# leaf of its domain and, if it must be tested, a place in a chain.
set clusters 0
set spares {}
set centres {}
set cell_width [[$db findMaster [lindex $cluster_cells 0]] getWidth]
for {set gy [expr {[$core yMin] + $pitch_y / 2}]} {$gy < [$core yMax]} {incr gy $pitch_y} {
    for {set gx [expr {[$core xMin] + $pitch_x / 2}]} {$gx < [$core xMax]} {incr gx $pitch_x} {
        set place [nearest_place $gx $gy $cell_width [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
        if {$place eq ""} {
            set place [nearest_place $gx $gy $cell_width $pitch_x $pitch_y]
        }
        if {$place eq ""} continue
        lassign $place cx cy
        set cx [expr {$cx + $cell_width / 2}]
        set cy [expr {$cy + $row_height / 2}]
        set taken 0
        if {![on_rows $gx $gy]} {
            foreach centre $centres {
                lassign $centre ox oy
                if {abs($ox - $cx) + abs($oy - $cy) < 3 * $pitch_x / 4} { set taken 1 }
            }
        }
        if {$taken} continue
        lappend centres [list $cx $cy]
        set name [format spare_c%02d $clusters]
        incr clusters
        set tie_net [odb::dbNet_create $block ${name}_lo]
        foreach {master suffix} [concat $tie_master tie $cluster_cells] {
            set master [$db findMaster $master]
            set width [$master getWidth]
            set spot [nearest_place $cx $cy $width [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
            if {$spot eq ""} { error "no free sites for [$master getName] near cluster $name" }
            take_place $spot $width
            lassign $spot x y orient
            clear_fillers $x $y $width
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} continue
                if {$suffix eq "tie"} {
                    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
        }
    }
}
puts "spares: $clusters clusters, [llength $spares] cells with their ties"

# Spares stay out of every later repair until a fix takes them.
foreach inst $spares { $inst setDoNotTouch 1 }

# FILL
# The sites left beside the spares get fillers of their own names, and every other filler stays.
filler_placement -prefix FILLER_SPARES_ $fill_cells
global_connect
check_placement -verbose

# ROUTING OF THE TIE NETS
# Only the tie nets are new. The router still moves a few neighbours to reach their pins.
set tie_nets [lmap inst [lsearch -all -inline -glob [lmap inst $spares { $inst getName }] *_tie] {
    [[$block findInst $inst] findITerm L] getNet
}]
global_route -end_incremental -congestion_report_file $results/reports/spares_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/spares_drc.rpt -verbose 1
set report [open $results/reports/spares_drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
close $report
if {$violations} { error "$violations routing violations left" }
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} { error "tie net [$net getName] left without wire" }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/spares_grid_$net.rpt
}

# OUTPUTS
write_db $results/1_spares.odb
write_def $results/spares.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $results/spares.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/spares.spef
foreach corner $corners { read_spef -corner $corner $results/spares.spef }
report_stage spares
set types [dict create]
foreach inst $spares { dict incr types [[$inst getMaster] getName] }
set file [open $results/reports/spares_figures.txt a]
puts $file "clusters $clusters"
puts $file "spare_cells [llength $spares]"
dict for {master count} $types { puts $file "spare $master $count" }
puts $file "tie_nets [llength $tie_nets]"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/spares_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/spares_hold_paths.txt
