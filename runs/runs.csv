run,netlist_cells,stage,timed_by,wns_ns,tns_ns,hold_ns,overflow,router_drc,cell_area_um2,core_um,record
trial_depth16,28893,placement,layout,+0.132,0,,,,,134.03 x 184.14,
depth24_band,32884,placement,layout,+0.057,0,,,,,134.03 x 194.13,outline.rst
depth24_outline,32884,placement,layout,+0.122,0,,,,6665,131.87 x 197.37,outline.rst
tree_scan_enable_data,32884,clock tree,layout,+0.003,0,+0.0071,,,,131.87 x 197.37,hold_repair.rst
tree_hold_margin_15,32884,clock tree,layout,+0.046,0,+0.0071,,,,131.87 x 197.37,hold_repair.rst
tree_hold_margin_5,32884,clock tree,layout,+0.052,0,+0.0053,,,,131.87 x 197.37,hold_repair.rst
route_first,32884,clock tree,layout,+0.070,0,+0.0052,,,7612.6,131.87 x 197.37,first_route.rst
route_first,32884,global route,layout,+0.098,0,+0.0052,0 (93 edges in reserve),,7792.1,131.87 x 197.37,first_route.rst
route_first,32884,final,layout,+0.121,0,+0.0028,0,0,7792.1,131.87 x 197.37,first_route.rst
route_first,32884,final,sign-off,+0.126,0,-0.0148,0,0,7792.1,131.87 x 197.37,first_route.rst
route_scan_names,33762,clock tree,layout,+0.104,0,+0.0051,,,7772.6,131.98 x 198.18,first_route.rst
route_scan_names,33762,global route,layout,+0.145,0,+0.0054,0 (126 edges in reserve),,7931.7,131.98 x 198.18,first_route.rst
route_scan_names,33762,final,layout,+0.171,0,+0.0048,0,0,7931.7,131.98 x 198.18,first_route.rst
route_scan_names,33762,final,sign-off,+0.171,0,+0.0038,0,0,7931.7,131.98 x 198.18,first_route.rst
route_delay_cells,32888,clock tree,layout,+0.094,0,+0.0052,,,7504.9,131.92 x 197.91,hold_repair.rst
route_delay_cells,32888,global route,layout,+0.125,0,+0.0066,0 (398 edges in reserve),,7702.8,131.92 x 197.91,hold_repair.rst
route_delay_cells,32888,final,layout,+0.161,0,+0.0049,0,0,7702.8,131.92 x 197.91,hold_repair.rst
route_delay_cells,32888,final,sign-off,+0.163,0,+0.0037,0,0,7702.8,131.92 x 197.91,hold_repair.rst
route_sram_clock_pin_a,32888,clock tree,layout,+0.151,0,+0.0054,,,7486.7,131.92 x 197.91,sram_clock.rst
route_sram_clock_pin_a,32888,global route,layout,+0.100,0,+0.0063,0 (468 edges in reserve),,7661.3,131.92 x 197.91,sram_clock.rst
route_sram_clock_pin_a,32888,final,layout,+0.154,0,+0.0047,0,0,7661.3,131.92 x 197.91,sram_clock.rst
route_sram_clock_pin_a,32888,final,sign-off,+0.162,0,+0.0034,0,,7661.3,131.92 x 197.91,sram_clock.rst
route_sram_clock_pin_b,32888,final,layout,+0.179,0,-0.0012,0,0,7591.2,131.92 x 197.91,sram_clock.rst
route_sram_clock_at_leaf,32888,clock tree,layout,+0.134,0,+0.0051,,,7463.9,131.92 x 197.91,sram_clock.rst
route_sram_clock_at_leaf,32888,global route,layout,+0.135,0,+0.0071,0 (345 edges in reserve),,7597.8,131.92 x 197.91,sram_clock.rst
route_sram_clock_at_leaf,32888,final,layout,+0.159,0,+0.0049,0,0,7597.8,131.92 x 197.91,sram_clock.rst
route_sram_clock_at_leaf,32888,final,sign-off,+0.170,0,+0.0033,0,0,7597.8,131.92 x 197.91,sram_clock.rst
route_routing_hold_5,32938,global route,layout,+0.164,0,+0.0069,0 (373 edges in reserve),,7570.3,131.98 x 198.18,hold_repair.rst
route_routing_hold_5,32938,final,layout,+0.186,0,+0.0021,0,0,7570.3,131.98 x 198.18,hold_repair.rst
route_routing_hold_10,32938,placement,layout,+0.196,0,,,,6734.9,131.98 x 198.18,routed_layout.rst
route_routing_hold_10,32938,clock tree,layout,+0.118,0,+0.0052,,,7417.1,131.98 x 198.18,hold_repair.rst
route_routing_hold_10,32938,global route,layout,+0.164,0,+0.0082,0 (389 edges in reserve),,7680.4,131.98 x 198.18,hold_repair.rst
route_routing_hold_10,32938,final,layout,+0.176,0,+0.0042,0,0,7680.4,131.98 x 198.18,hold_repair.rst
route_routing_hold_10,32938,final,sign-off,+0.185,0,+0.0035,0,0,7680.4,131.98 x 198.18,routed_layout.rst
signoff_first,33063,final,sign-off,+0.169,0,+0.0016,0,0,7724.1,131.98 x 198.18,full_signoff.rst
signoff_mesh_10u8,33063,final,sign-off,+0.169,0,+0.0017,0,0,7724.1,131.98 x 198.18,full_signoff.rst
branches_lead4,33073,global route,layout,+0.105,0,+0.0100,0 (392 edges in reserve),,7220.4,131.98 x 198.18,clock_branches.rst
branches_lead2,33073,global route,layout,+0.127,0,+0.0100,0 (367 edges in reserve),,7247.5,131.98 x 198.18,clock_branches.rst
branches_lead3,33073,global route,layout,+0.123,0,+0.0100,0 (344 edges in reserve),,7218.5,131.98 x 198.18,clock_branches.rst
branches_lead3_margin15,33073,final,layout,+0.159,0,+0.0094,0,0,7441.0,131.98 x 198.18,clock_branches.rst
branches_lead3,33073,final,sign-off,+0.166,0,+0.0045,0,0,7218.5,131.98 x 198.18,clock_branches.rst
branches_port_margin,33073,final,sign-off,+0.166,0,+0.0075,0,0,7224.6,131.98 x 198.18,clock_branches.rst
branches_clock_driver,33073,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,clock_branches.rst
eco832_unchanged,33063,final,sign-off,+0.072,0,+0.0084,0,0,7336.1,131.98 x 198.18,eco_832.rst
eco832_round1,33063,final,layout,+0.052,0,+0.0089,0,0,7336.1,131.98 x 198.18,eco_832.rst
release_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release_832,33063,final,sign-off,+0.072,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
eco832_round1_margin100,33063,final,layout,+0.0995,0,+0.0089,0,0,7335.8,131.98 x 198.18,eco_832.rst
eco832_round1_margin100,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,eco_832.rst
release1_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release1_832,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,release.rst
release1_d22d2e9_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release1_d22d2e9_832,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,release.rst
f1_first_patch,33065,eco function1,layout,-0.299,-0.759,+0.0089,,0,7352.2,131.98 x 198.18,function_eco.rst
f1_port_buffers_repaired,33141,eco function2,layout,+0.067,0,+0.0089,,0,7356.7,131.98 x 198.18,function_eco.rst
f1_remapped_repaired,33141,eco function2,layout,+0.104,0,+0.0088,,0,7363.8,131.98 x 198.18,function_eco.rst
f1_remapped_signoff_timing,33141,eco final,sign-off,+0.114,0,-0.0077,,0,7363.8,131.98 x 198.18,function_eco.rst
f1_hold_pad_at_d,33141,eco function2,layout,+0.050,0,+0.0089,,0,7363.6,131.98 x 198.18,function_eco.rst
f1_short_branch_delay_cells,33141,eco final,sign-off,+0.113,0,+0.0084,,0,7363.8,131.98 x 198.18,function_eco.rst
release1_1_7233d60_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release1_1_7233d60_832,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,release.rst
release1_1_7233d60_832_f1,33131,final,sign-off,+0.113,0,+0.0084,0,0,7363.8,131.98 x 198.18,release.rst
spares_square_grid_16um,33131,eco spares,layout,+0.102,0,+0.0089,,0,7470.9,131.98 x 198.18,spare_eco.rst
spares_70_clusters,33131,eco spares,sign-off,+0.113,0,+0.0084,,0,7445.5,131.98 x 198.18,spare_eco.rst
spares_rows_kept_73_clusters,33131,eco spares,sign-off,+0.115,0,+0.0084,,0,7449.0,131.98 x 198.18,spare_eco.rst
f2_metal_fix_chain_choice,33143,eco metal1,sign-off,+0.113,0,+0.0084,,0,7449.0,131.98 x 198.18,spare_eco.rst
release1_2_420877c_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release1_2_420877c_832,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,release.rst
release1_2_420877c_832_f1,33131,final,sign-off,+0.113,0,+0.0084,0,0,7363.8,131.98 x 198.18,release.rst
release1_2_420877c_832_f1_spares,33131,final,sign-off,+0.115,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
release1_2_420877c_832_f2,33143,final,sign-off,+0.113,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
lp_gate_at_pin_tree_plan,33369,final,layout,+0.119,0,+0.0073,,0,7162.4,131.98 x 198.18,power_stepping.rst
lp_gate_and_buffer_x12f_trunk,33162,final,layout,+0.069,0,+0.0076,,0,7215.8,131.98 x 198.18,power_stepping.rst
lp_x12f_trunk_slew45,33162,final,layout,+0.095,0,+0.0085,,0,7297.1,131.98 x 198.18,power_stepping.rst
lp_x12f_trunk_slew38,33162,final,layout,+0.083,0,+0.0073,,0,7342.1,131.98 x 198.18,power_stepping.rst
lp_x12f_trunk_slew45_lead3,33162,final,layout,+0.059,0,+0.0078,,0,7299.2,131.98 x 198.18,power_stepping.rst
lp_timer_lead_slew45,33242,final,layout,+0.082,0,+0.0058,,0,7297.8,131.98 x 198.18,power_stepping.rst
lp_timer_lead_slew60,33242,final,sign-off,+0.103,0,+0.0081,,0,7354.3,131.98 x 198.18,power_stepping.rst
lp_timer_lead_slew60_leaf16,33242,final,layout,+0.063,0,+0.0043,,0,7298.3,131.98 x 198.18,power_stepping.rst
lp_step_a_sram_gates_released_tree,33369,final,layout,+0.134,0,+0.0070,,0,7260.8,131.98 x 198.18,power_stepping.rst
lp_step_b_sram_gates_tree_plan,33369,final,layout,+0.114,0,+0.0085,,0,7175.2,131.98 x 198.18,power_stepping.rst
lp_spare_room,33242,final,sign-off,+0.111,0,+0.0083,,0,7292.5,131.98 x 198.18,power_stepping.rst
release1_3_1548b7a_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release1_3_1548b7a_832,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,release.rst
release1_3_1548b7a_832_f1,33131,final,sign-off,+0.113,0,+0.0084,0,0,7363.8,131.98 x 198.18,release.rst
release1_3_1548b7a_832_f1_spares,33131,final,sign-off,+0.115,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
release1_3_1548b7a_832_f2,33143,final,sign-off,+0.113,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
release1_3_1548b7a_832_lp,33232,final,sign-off,+0.111,0,+0.0083,0,0,7292.5,131.98 x 198.18,release.rst
lp_f3_metal_fix,33155,final,sign-off,+0.112,0,+0.0083,,0,7292.5,131.98 x 198.18,flush_fix.rst
release1_4_c6d23b8_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release1_4_c6d23b8_832,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,release.rst
release1_4_c6d23b8_832_f1,33131,final,sign-off,+0.113,0,+0.0084,0,0,7363.8,131.98 x 198.18,release.rst
release1_4_c6d23b8_832_f1_spares,33131,final,sign-off,+0.115,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
release1_4_c6d23b8_832_f2,33143,final,sign-off,+0.113,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
release1_4_c6d23b8_832_lp,33232,final,sign-off,+0.111,0,+0.0083,0,0,7292.5,131.98 x 198.18,release.rst
release1_4_c6d23b8_832_lp_f3,33155,final,sign-off,+0.112,0,+0.0083,0,0,7292.5,131.98 x 198.18,release.rst
g938_trial,33192,placement,layout,+0.046,0,,,,,131.98 x 198.18,speed_grade_trial.rst
g938_trial,33192,clock tree,layout,+0.005,0,+0.0057,,,7092.8,131.98 x 198.18,speed_grade_trial.rst
g938_trial,33192,global route,layout,+0.007,0,+0.0100,0 (47 edges in reserve),,7232.0,131.98 x 198.18,speed_grade_trial.rst
g938_trial,33192,final,layout,+0.003,0,+0.0083,0,0,7232.0,131.98 x 198.18,speed_grade_trial.rst
g938_first,,global route,layout,+0.062,0,+0.0100,0 (206 edges in reserve),,,131.98 x 198.18,speed_grade.rst
g938_first,,final,layout,+0.067,0,+0.0033,0,0,,131.98 x 198.18,speed_grade.rst
g938_first,,last repair,layout,+0.068,0,+0.0081,0,0,7212.3,131.98 x 198.18,speed_grade.rst
g938_first,,last repair,sign-off,+0.065,0,+0.0060,0,0,7212.3,131.98 x 198.18,speed_grade.rst
g938_stray_at_port,33122,final,layout,+0.006,0,+0.0016,0,0,7150.3,131.98 x 198.18,speed_grade.rst
g938_stray_at_port,33122,last repair,layout,+0.012,0,+0.0082,0,0,7228.9,131.98 x 198.18,speed_grade.rst
g938,33513,clock tree,layout,+0.074,0,+0.0051,,,7020.1,131.98 x 198.18,speed_grade.rst
g938,33513,global route,layout,+0.067,0,+0.0100,0 (332 edges in reserve),,7108.5,131.98 x 198.18,speed_grade.rst
g938,33513,final,layout,+0.089,0,-0.0047,0,0,7108.5,131.98 x 198.18,speed_grade.rst
g938,33513,last repair,layout,+0.089,0,+0.0082,0,0,7186.4,131.98 x 198.18,speed_grade.rst
g938,33513,last repair,sign-off,+0.080,0,+0.0068,0,0,7186.4,131.98 x 198.18,speed_grade.rst
release1_5_4df0462_800,33063,final,sign-off,+0.120,0,+0.0084,0,0,7336.1,131.98 x 198.18,release.rst
release1_5_4df0462_832,33063,final,sign-off,+0.113,0,+0.0084,0,0,7335.8,131.98 x 198.18,release.rst
release1_5_4df0462_832_f1,33131,final,sign-off,+0.113,0,+0.0084,0,0,7363.8,131.98 x 198.18,release.rst
release1_5_4df0462_832_f1_spares,33131,final,sign-off,+0.115,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
release1_5_4df0462_832_f2,33143,final,sign-off,+0.113,0,+0.0084,0,0,7449.0,131.98 x 198.18,release.rst
release1_5_4df0462_832_lp,33232,final,sign-off,+0.111,0,+0.0083,0,0,7292.5,131.98 x 198.18,release.rst
release1_5_4df0462_832_lp_f3,33155,final,sign-off,+0.112,0,+0.0083,0,0,7292.5,131.98 x 198.18,release.rst
release1_5_4df0462_938,33513,final,sign-off,+0.080,0,+0.0068,0,0,7186.4,131.98 x 198.18,release.rst
mends_800,33610,final,sign-off,+0.148,0,+0.0079,0,0,7234.9,131.98 x 198.18,handshake_mends.rst
mends_832,33610,final,sign-off,+0.104,0,+0.0079,0,0,7235.0,131.98 x 198.18,handshake_mends.rst
mends_832_f1,33431,final,sign-off,+0.115,0,+0.0079,0,0,7266.5,131.98 x 198.18,handshake_mends.rst
mends_832_f1_spares,33431,final,sign-off,+0.116,0,+0.0079,0,0,7364.4,131.98 x 198.18,handshake_mends.rst
mends_832_f2,33357,final,sign-off,+0.115,0,+0.0079,0,0,7364.4,131.98 x 198.18,handshake_mends.rst
mends_832_lp,33207,final,sign-off,+0.105,0,+0.0092,0,0,7270.6,131.98 x 198.18,handshake_mends.rst
mends_832_lp_f3,33160,final,sign-off,+0.105,0,+0.0092,0,0,7270.6,131.98 x 198.18,handshake_mends.rst
mends_938,33305,final,sign-off,+0.086,0,+0.0067,0,0,7341.1,131.98 x 198.18,handshake_mends.rst
release1_6_af47c13_800,33610,final,sign-off,+0.148,0,+0.0079,0,0,7234.9,131.98 x 198.18,release.rst
release1_6_af47c13_832,33610,final,sign-off,+0.104,0,+0.0079,0,0,7235.0,131.98 x 198.18,release.rst
release1_6_af47c13_832_f1,33431,final,sign-off,+0.115,0,+0.0079,0,0,7266.5,131.98 x 198.18,release.rst
release1_6_af47c13_832_f1_spares,33431,final,sign-off,+0.116,0,+0.0079,0,0,7364.4,131.98 x 198.18,release.rst
release1_6_af47c13_832_f2,33357,final,sign-off,+0.115,0,+0.0079,0,0,7364.4,131.98 x 198.18,release.rst
release1_6_af47c13_832_lp,33207,final,sign-off,+0.105,0,+0.0092,0,0,7270.6,131.98 x 198.18,release.rst
release1_6_af47c13_832_lp_f3,33160,final,sign-off,+0.105,0,+0.0092,0,0,7270.6,131.98 x 198.18,release.rst
release1_6_af47c13_938,33305,final,sign-off,+0.086,0,+0.0067,0,0,7341.1,131.98 x 198.18,release.rst
release1_7_e073587_800,33610,final,sign-off,+0.148,0,+0.0079,0,0,7234.9,131.98 x 198.18,release.rst
release1_7_e073587_832,33610,final,sign-off,+0.104,0,+0.0079,0,0,7235.0,131.98 x 198.18,release.rst
release1_7_e073587_832_f1,33431,final,sign-off,+0.115,0,+0.0079,0,0,7266.5,131.98 x 198.18,release.rst
release1_7_e073587_832_f1_spares,33431,final,sign-off,+0.116,0,+0.0079,0,0,7364.4,131.98 x 198.18,release.rst
release1_7_e073587_832_f2,33357,final,sign-off,+0.115,0,+0.0079,0,0,7364.4,131.98 x 198.18,release.rst
release1_7_e073587_832_lp,33207,final,sign-off,+0.105,0,+0.0092,0,0,7270.6,131.98 x 198.18,release.rst
release1_7_e073587_832_lp_f3,33160,final,sign-off,+0.105,0,+0.0092,0,0,7270.6,131.98 x 198.18,release.rst
release1_7_e073587_938,33305,final,sign-off,+0.086,0,+0.0067,0,0,7341.1,131.98 x 198.18,release.rst
