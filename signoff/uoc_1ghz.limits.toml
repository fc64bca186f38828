kind = "block"
kit = "asap7"
cells = 96000                      # twice the 48,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# The specification's macro figures hold at full activity at 850 MHz. A macro accessed every
# cycle at 1.0 GHz draws 1000/850 of them, rounded up.
[power]
macro_mw.fakeram_256x64 = 2.36     # per macro at full activity, an estimate
macro_mw.fakeram7_64x256 = 3.53

[timing]
max_delay_ns = 1.000               # a crossing settles within one core cycle

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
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

# Core-side budgets of the neighbours' logic keep the share of the cycle that they have at
# 850 MHz (1,176 ps), since the neighbours run on the same clock: 530 ps becomes 451 ps, 590 ps
# 502 ps and 470 ps 400 ps, each rounded up. The east outputs keep 640 ps, because that budget
# is the wire across the front end to rename, which the faster part does not shorten.
# ren_ready took the east figure at 850 MHz as the plan's own choice, and keeps its share (545 ps).

# NORTH: lookup from the predictor, hit/miss back to fetch
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# WEST: fill from the decoders
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# EAST: tagged ops to rename
[[timing.port]]
name = "ren_ready"
modes = ["func"]
input_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ren_*"
modes = ["func"]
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

# OUTLINE: the 850 MHz part's, so that the faster part drops into the same footprint
[[goal]]
figure = "die_area_um2"
max = 40957
