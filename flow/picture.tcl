source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# The local wiring on M2 to M4 shows where the logic lies. Fillers, the upper layers and the supply
# grid would cover it at this size.
set hidden {}
foreach control {"Instances/Physical/Fill cell" Layers/M1 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
                 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -width 400 {*}$hidden $::env(PNG)
