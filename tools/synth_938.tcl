lassign $argv results threads
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# LIBRARIES
# The slow corner alone, LVT first so that flops and tie cells come from it; the SRAM views last, as they set no units.
foreach flavour {LVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
    read_lef $platform/lef/$macro.lef
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# CELLS
# The platform bars the smallest drive strengths for congestion. DFFHQx4 has no scan twin, and the
# scan flops, latches and the flop with an asynchronous set and reset are for the layout alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* DFFASRHQNx1_* ICGx[2-9]* ICGx1_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# DESIGN
read_rtl -top $::env(TOP) {*}$sources
read_sdc -read_dir /opt/signoff constraints/func_938.sdc

synthesize -stages $results/synth_stages
write_hints $results/synth_hints
write_netlist $results/1_synth.v

# REPORTS
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
