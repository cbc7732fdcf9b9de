set input 2_2_macros.odb
source flow/open.tcl
set block [ord::get_db_block]

# RELEASED PINS
# Chip integration takes the stepping as a drop-in, so every pin stands where the released layout's
# pin stage put it, rather than where the stepping's own netlist would draw it.
source $::env(RELEASED_PINS)

# SPARE ROOM
# The spare stage puts each cluster in filler sites as near its grid point as it finds them, and in
# a full layout the logic can fill those sites first. Three rows of 2.7 um are therefore kept free
# at every point of its grid (10.8 um across, 21.6 um up) that lies on the rows, and the final stage
# gives them back to the fill just before the spare stage runs. A cluster takes 4.3 um of sites.
set core [$block getCoreArea]
set pitch_x [ord::microns_to_dbu 10.8]
set pitch_y [ord::microns_to_dbu 21.6]
set half_width [ord::microns_to_dbu 1.35]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taps [$inst getBBox] }
}
proc clear_of_taps {x0 y0 x1 y1} {
    foreach box $::taps {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 0 }
    }
    return 1
}
set band [ord::microns_to_dbu $pin_channel]
set rooms 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {

        # The nearest place on the rows within half a pitch each way and off the pin bands, where the
        # spare stage moves a point that falls on a macro or its halo.
        set best ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            set low [expr {max([$box xMin], [$core xMin] + $band) + $half_width}]
            set high [expr {min([$box xMax], [$core xMax] - $band) - $half_width}]
            if {$low > $high || [$box yMin] < [$core yMin] + $band || [$box yMax] > [$core yMax] - $band} continue
            set room_x [expr {max($low, min($high, $x))}]
            set room_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set dx [expr {abs($room_x - $x)}]
            set dy [expr {abs($room_y - $y)}]
            if {$dx > $pitch_x / 2 || $dy > $pitch_y / 2} continue
            if {$best eq "" || $dx + $dy < [lindex $best 0]} { set best [list [expr {$dx + $dy}] $room_x $box] }
        }
        if {$best eq ""} continue
        lassign $best distance room_x box
        set y0 [expr {[$box yMin] - $row_height}]
        set y1 [expr {[$box yMax] + $row_height}]

        # A tap cell under the room moves it along the row, by up to 2.7 um.
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
            set x0 [expr {$room_x - $half_width + $shift * $half_width / 5 * 2}]
            set x1 [expr {$x0 + 2 * $half_width}]
            if {[clear_of_taps $x0 $y0 $x1 $y1]} {
                odb::dbBlockage_create $block $x0 $y0 $x1 $y1
                incr rooms
                break
            }
        }
    }
}
puts "spare room kept at $rooms grid points"

write_db $results/2_3_pins.odb
