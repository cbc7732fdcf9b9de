set input 1_synth.v
source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# CELL AREA
# The core is sized on the synthesized cells with every flop already taken as the scan twin that
# replaces it after the floorplan, so the area is that of the scan netlist.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# OUTLINE
# The macro band across the core sets the least width: two zone banks, two tag and two data columns,
# their halos, three pin channels, the zone channel and the hit channel. The east tag column keeps
# only its halo to the core edge. The height then gives the free area that the utilization asks for.
set widths [dict create]
foreach inst $macros { dict set widths [[$inst getMaster] getName] [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
set band_width [expr {2 * ([dict get $widths fakeram7_2048x39] + [dict get $widths fakeram7_256x32] +
                           [dict get $widths fakeram_256x128]) + 12 * $macro_halo + 3 * $pin_channel +
                      $zone_channel + $hit_channel}]
set band_height [expr {2 * [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getHeight]] + 2 * $macro_halo}]
if {[llength $outline]} {
    lassign $outline core_width core_height
} else {
    set core_area [expr {$cell_area / $utilization + $macro_area}]
    set core_width [expr {max(sqrt($core_area / $aspect), $band_width)}]
    set core_height [expr {max($core_area / $core_width, $band_height + $least_strips)}]
}
set row_height 0.27
set site_width 0.054
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "outline: cells %.1f um2, macros with halos %.1f um2, band %.2f um wide, core %d rows of %d sites (%.2f x %.2f um)" \
          $cell_area $macro_area $band_width $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

write_db $results/2_1_floorplan.odb
