# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeram_256x128 fakeram7_256x32 fakeram7_2048x39}
set slow_libs {}
foreach flavour {LVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro $macro_cells { lappend slow_libs $platform/lib/NLDM/$macro.lib }
# The SRAM views are typical only, so both corners read the same file for them.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* DFFASRHQNx1_* ICG*}

# FLOORPLAN
set utilization 0.56                     ;# of the core area that macros and halos leave free
set aspect 1.5                           ;# core height over width
set core_margin 1.08                     ;# four rows between core and die edge
set outline {131.97 198.17}              ;# core width and height, frozen at RTL freeze: 734 rows of 2444 sites
set least_strips 10.8                    ;# north and south of the macro band together

# MACROS
set macro_halo 0.54                      ;# rows kept off every macro edge
set pin_channel 4.32                     ;# in front of each pin edge, for escapes and hold buffers
set hit_channel 16.2                     ;# between the two data columns, for the hit logic
set zone_channel 5.4                     ;# between the zone banks and the cache cluster
set north_share 0.45                     ;# of the height left beside the band, for the AXI manager and miss table

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 4.0

# ROUTING LAYERS
set signal_layers M2-M7                  ;# M1 holds only the cells' own pins
set clock_layers M4-M7

# PLACEMENT
set tap_distance 25                      ;# the kit allows 30 um on each side of a tap
set place_density 0.62

# CLOCK TREE
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5                  ;# the tree is estimated on the layer that its trunks take
set clock_skew 30                        ;# ps, under half the 62.5 ps that sign-off allows at port registers
set sram_clock_lead 3                    ;# tree stages that the SRAM clocks take ahead of their registers' leaves

# REPAIR
# Setup is repaired against 1.20 ns while the constraints keep 1.25 ns, which leaves the 832 MHz
# revision its 50 ps. The port budgets are fixed in ps, so a margin is the same as the shorter period.
set setup_margin 50
set hold_margin 5                        ;# ps over the 10 ps of hold uncertainty
set routing_hold_margin 10               ;# detailed routing took up to 6 ps from the global routes' hold
# Hold repair may use the kit's delay cells, which the platform bars along with its weakest drives.
# One of them replaces two or three buffers on a short path between neighbouring scan flops.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set routing_adjustment 0.25              ;# share of each layer's tracks kept from global routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
