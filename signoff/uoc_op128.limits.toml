kind = "block"
kit = "asap7"
cells = 96000                      # twice the 48,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 4.0     # per macro at full activity, an estimate: two 256x64 macros' bits
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0

[timing]
max_delay_ns = 1.176               # a crossing settles within one core cycle

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# NORTH: lookup from the predictor, hit/miss back to fetch
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# WEST: fill from the decoders
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# EAST: tagged ops to rename
[[timing.port]]
name = "ren_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SOUTH: APB and scan, at 40% of the 10 ns period
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_rst_n"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY, from the sustained run
[[goal]]
figure = "bench_ops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 6

# OUTLINE of the 12-macro part: the compact part's, 1.5:1, at most 34,700 um2
[[goal]]
figure = "die_area_um2"
max = 34700
