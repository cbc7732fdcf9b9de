kind = "block"
kit = "asap7"

# planned size is about 37,000 cells: the 937.5 MHz grade's 33,500 and the wider line paths; the
# ceiling is twice that
cells = 74000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop; a 256x256 data bank is taken at twice a 256x128 bank
[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram7_256x32 = 0.8
fakeram7_2048x39 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

# PORT BUDGETS, fixed in ps
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "be_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_read_hit_pages_per_kcycle"
min = 990

[[goal]]
figure = "bench_zone_pages_per_kcycle"
min = 990

[[goal]]
figure = "bench_same_zone_append_pages_per_kcycle"
min = 990

[[goal]]
figure = "bench_conv_write_pages_per_kcycle"
min = 495

[[goal]]
figure = "bench_misses_in_flight_max"
min = 8

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_zone_latency_cycles"
max = 7

# LINES OF EIGHT PAGES
# a sequential read of conventional pages whose lines are not cached misses once per line
[[goal]]
figure = "bench_seq_read_misses_per_kpage"
max = 130
