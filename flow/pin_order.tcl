source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# PORTS BY EDGE
# West and east run south to north, north and south run west to east, each by the centre of its pin.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } else {
        error "port [$bterm getName] lies inside the die"
    }
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$bterm getName] $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set file [open $::env(ORDER) w]
puts $file [format "%-20s %-6s %-5s %9s %9s" port edge layer x_um y_um]
foreach edge {west north east south} {
    foreach item [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $item edge along name layer x y
        puts $file [format "%-20s %-6s %-5s %9.3f %9.3f" $name $edge $layer $x $y]
    }
}
close $file
puts "wrote $::env(ORDER): [llength $pins] ports"
