include = "signoff/euonymus_ftl.limits.toml"
design = "eco/design_f3_flush.json"

# The timing audit walks every port, before and after the exceptions, one query each. At 50,000
# cells and 1,000 ports that took from 30 to over 60 minutes of one core, so every tool's time-out is
# set to eight times its base, so that a run which shares the machine is not cut short.
patience = 8

# The flush fix's RTL, synthesis and final netlist under the directed bench of the flush write-back order
# (design review, L6), which sets ENABLE while a flush runs and reads back a line that was written after
# its flush step and evicted while that step's write-back was outstanding. The control run sets ENABLE
# only after FLUSH_BUSY clears. Only the function checks run on this configuration: the layout is signed
# off by signoff/euonymus_ftl_832_lp_f3.toml.
[vars]
results = "build/euonymus_ftl_832_lp_f3"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_832.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
