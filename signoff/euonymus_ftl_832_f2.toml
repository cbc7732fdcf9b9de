include = "signoff/euonymus_ftl.limits.toml"
design = "eco/design_f2.json"

# The timing audit walks every port, before and after the exceptions, one query each. At 50,000
# cells and 1,000 ports that took from 30 to over 60 minutes of one core, so every tool's time-out is
# set to eight times its base, so that a run which shares the machine is not cut short.
patience = 8

# The revision with the revision field in its ID register is the spare layout after a metal-only ECO
# of eco/, and its RTL and bench are those of the revision with the response ID check with the
# patches of eco/ on top.
[vars]
start = "build/euonymus_ftl_832_f1_spares"
results = "build/euonymus_ftl_832_f2"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# FROZEN DESIGN
# The fix rewires spares and adds no cell, so the base layers, with every cell and filler in its
# place, stay as in the spare layout. So do the ports, pins and their order, the outline, the clock
# tree and the power grid's own layers.
[frozen]
start = "$start/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_832.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# PORT BUDGETS IN SHIFT MODE
# The interface budgets stay fixed in ps in every mode, so the shift clock keeps the functional ones.
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "be_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN PORTS
# The tester drives and samples the chains with 4 ns of the 10 ns shift period on each side.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The chains carry no data in functional mode. The constraints still give their ports a short
# budget, so that no path is left unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# DRIVERS AND LOADS
# Every input is driven by the neighbouring block's BUFx2 and every output sees its flip-flop and a
# short route, as the interface note states.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# TIMING MARGINS
# Each revision keeps 0.10 ns of setup at SS and 5 ps of hold beyond the uncertainty, because the top's
# wires and clock take from the block's slack at integration.
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous and each enters both domains through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.request", "u_csr_cdc.acknowledge"]
reason = "request and acknowledge levels of the four-phase register crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.write_hold", "u_csr_cdc.addr_hold", "u_csr_cdc.wdata_hold", "u_csr_cdc.rdata_hold"]
reason = "holding registers, loaded before the request or acknowledge level rises and read only after its synchronized copy has"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every map-line transfer is one 16-byte INCR beat, so length, size, burst and last are fixed"

[[allow]]
what = "unread_input"
names = [
    "fe_req_data[3]", "fe_req_data[96]", "fe_req_data[97]", "fe_req_data[98]", "fe_req_data[99]",
    "fe_req_data[100]", "fe_req_data[101]", "fe_req_data[102]", "fe_req_data[103]",
    "fe_req_data[104]", "fe_req_data[105]", "fe_req_data[106]", "fe_req_data[107]",
    "fe_req_data[108]", "fe_req_data[109]", "fe_req_data[110]", "fe_req_data[111]",
    "fe_req_data[112]", "fe_req_data[113]", "fe_req_data[114]", "fe_req_data[115]",
    "fe_req_data[116]", "fe_req_data[117]", "fe_req_data[118]", "fe_req_data[119]",
    "fe_req_data[120]", "fe_req_data[121]", "fe_req_data[122]", "fe_req_data[123]",
    "fe_req_data[124]", "fe_req_data[125]", "fe_req_data[126]", "fe_req_data[127]"
]
reason = "bit 3 and bits 127:96 of the request are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every map-line read is a single beat, so the last flag carries nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# BOUND ASSERTIONS
# The design's own bench may not reach inside the design, so the assertions of tb/ftl_bound_checks.sv run
# in a second bench: a line is valid in at most one way, the same-zone bypass of ZL never follows a
# release, no FREE_SB push meets a full queue, a retiring open-zone entry counts down only once armed and
# stays in the table four cycles after its FULL write, WB never writes the banks during the init sweep or
# in a CR cycle, CC uses the banks only after reading them, and no level that the core half of the
# register crossing holds through its reset reaches csr_ack, and the AXI valid registers are zero
# whenever rst_n rises.
[[extra_bench]]
top = "euonymus_ftl_tb"
files = [
    "$results/src/tb/ftl_ref_model.sv", "$results/src/tb/ftl_bench_pkg.sv", "$results/src/tb/ftl_axi_dram.sv",
    "$results/src/tb/ftl_be_sink.sv", "$results/src/tb/ftl_csr_master.sv", "$results/src/tb/ftl_fe_driver.sv",
    "$results/src/tb/euonymus_ftl_tb.sv", "$results/src/tb/ftl_bound_checks.sv"
]
plusargs = [
    "+test=cache +seed=2", "+test=zone +seed=5", "+test=reset +resets=core +seed=6", "+test=reset +resets=reg +seed=7",
    "+test=retire +seed=13", "+test=handshakes +seed=12 +dram_write_both=1"
]

# POWER AND DROP
# The grid is the 800 MHz layout's, and the drop is held to the specification's 2%. Bumps sit above
# the block at 50 um per rail, the two rails' rows staggered, and each 16 um bump pad lands on one M9
# strap of its net. Each bump feeds its strap at three points along the pad.
[power]
workload = "test=workload,seed=1"
mode = "func"
sources.VDD = [
    ["M9", 22.68, 12.0], ["M9", 22.68, 20.0], ["M9", 22.68, 28.0],
    ["M9", 22.68, 62.0], ["M9", 22.68, 70.0], ["M9", 22.68, 78.0],
    ["M9", 22.68, 112.0], ["M9", 22.68, 120.0], ["M9", 22.68, 128.0],
    ["M9", 22.68, 162.0], ["M9", 22.68, 170.0], ["M9", 22.68, 178.0],
    ["M9", 65.88, 12.0], ["M9", 65.88, 20.0], ["M9", 65.88, 28.0],
    ["M9", 65.88, 62.0], ["M9", 65.88, 70.0], ["M9", 65.88, 78.0],
    ["M9", 65.88, 112.0], ["M9", 65.88, 120.0], ["M9", 65.88, 128.0],
    ["M9", 65.88, 162.0], ["M9", 65.88, 170.0], ["M9", 65.88, 178.0],
    ["M9", 109.08, 12.0], ["M9", 109.08, 20.0], ["M9", 109.08, 28.0],
    ["M9", 109.08, 62.0], ["M9", 109.08, 70.0], ["M9", 109.08, 78.0],
    ["M9", 109.08, 112.0], ["M9", 109.08, 120.0], ["M9", 109.08, 128.0],
    ["M9", 109.08, 162.0], ["M9", 109.08, 170.0], ["M9", 109.08, 178.0],
]
sources.VSS = [
    ["M9", 28.08, 37.0], ["M9", 28.08, 45.0], ["M9", 28.08, 53.0],
    ["M9", 28.08, 87.0], ["M9", 28.08, 95.0], ["M9", 28.08, 103.0],
    ["M9", 28.08, 137.0], ["M9", 28.08, 145.0], ["M9", 28.08, 153.0],
    ["M9", 71.28, 37.0], ["M9", 71.28, 45.0], ["M9", 71.28, 53.0],
    ["M9", 71.28, 87.0], ["M9", 71.28, 95.0], ["M9", 71.28, 103.0],
    ["M9", 71.28, 137.0], ["M9", 71.28, 145.0], ["M9", 71.28, 153.0],
    ["M9", 114.48, 37.0], ["M9", 114.48, 45.0], ["M9", 114.48, 53.0],
    ["M9", 114.48, 87.0], ["M9", 114.48, 95.0], ["M9", 114.48, 103.0],
    ["M9", 114.48, 137.0], ["M9", 114.48, 145.0], ["M9", 114.48, 153.0],
]
