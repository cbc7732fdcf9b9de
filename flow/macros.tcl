set input 2_1_floorplan.odb
source flow/open.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS BY NAME
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_(zone|data|tag)(\d)\.u_macro$} [$inst getName] -> kind index]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
    set bank($kind$index) $inst
}
proc width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# BAND
# The data columns are two banks high, and everything else in the band is placed against them.
set band_height [expr {[height $bank(data0)] + [height $bank(data1)] + 2 * $macro_halo}]
set band_top [expr {$core_top - $north_share * ($core_top - $core_bottom - $band_height)}]
set band_bottom [expr {$band_top - $band_height}]
set band_middle [expr {$band_bottom + $band_height / 2}]

# ZONE BANKS
# Both stand upright at the west edge, mirrored so that their pins face east towards the dispatcher.
set x [expr {$core_left + $macro_halo}]
foreach name {zone0 zone1} {
    place_macro -macro_name [$bank($name) getName] -orientation MY \
        -location [list $x [expr {$band_top - [height $bank($name)]}]]
    set x [expr {$x + [width $bank($name)] + $pin_channel + 2 * $macro_halo}]
}
set x [expr {$x - $pin_channel + $zone_channel}]

# CACHE CLUSTER
# Tag and data banks face the hit logic between the two data columns. The lower banks are flipped,
# so that the read data of all eight banks leave near the middle of the band.
set west_data_x [expr {$x + [width $bank(tag0)] + $pin_channel + 2 * $macro_halo}]
set east_data_x [expr {$west_data_x + [width $bank(data0)] + $hit_channel + 2 * $macro_halo}]
set east_tag_x [expr {$east_data_x + [width $bank(data2)] + $pin_channel + 2 * $macro_halo}]
foreach {name x orientation upper} [list \
        tag0 $x MY 1  tag1 $x R180 0  data0 $west_data_x MY 1  data1 $west_data_x R180 0 \
        data2 $east_data_x R0 1  data3 $east_data_x MX 0  tag2 $east_tag_x R0 1  tag3 $east_tag_x MX 0] {
    if {$upper} {
        set y [expr {$band_middle + $macro_halo}]
    } else {
        set y [expr {$band_middle - $macro_halo - [height $bank($name)]}]
    }
    place_macro -macro_name [$bank($name) getName] -location [list $x $y] -orientation $orientation
}
foreach name [array names bank] {
    $bank($name) setPlacementStatus FIRM
    if {[ord::dbu_to_microns [[$bank($name) getBBox] xMax]] > $core_right - $macro_halo} {
        error "[$bank($name) getName] does not fit in the core width"
    }
}

# ROWS AND TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/2_2_macros.odb
