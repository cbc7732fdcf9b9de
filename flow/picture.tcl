source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# Cells and macros only, without wires and the supply grid.
set hidden {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
                 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -width 600 {*}$hidden $::env(PNG)
