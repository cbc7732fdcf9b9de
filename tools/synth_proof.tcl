# Synthesis for the function proof of the power patch: the project's synthesis script without inferred
# clock gates, so that every register of the golden keeps its enable as logic, and each explicit clock
# gate of the candidate is one that the proof takes as an enable. The netlist serves the proof alone.
lassign $argv results threads
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

foreach flavour {LVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* DFFASRHQNx1_* ICGx[2-9]* ICGx1_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc
synthesize
write_netlist $results/1_synth.v
