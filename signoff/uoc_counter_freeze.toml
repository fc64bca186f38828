include = "signoff/uoc.limits.toml"
design = "eco/counter_freeze/design.json"

# Release 1.3: the counter freeze and ID revision as a metal-only ECO on the routed database of
# release 1.2, made from its spare cells. The synthesized netlist is the patched RTL's.
[files]
synth = "build/counter_freeze/synth/uoc.v"
def = "build/counter_freeze/final.def"
gds = "build/counter_freeze/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uoc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"

# PORTS THAT THE LIMITS LEAVE OUT
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ren_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_rst_n"
modes = ["shift"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so the byte offset is ignored, and the slave raises its request at the end of the setup phase, so the access phase needs no decode of apb_penable"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request", "u_apb_registers.acknowledge"]
reason = "four-phase request and acknowledge levels between apb_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.access_word", "u_apb_registers.access_write", "u_apb_registers.access_data"]
reason = "address, direction and write data are held by the APB side while the request is high, and the clk side acts only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.response_data", "u_apb_registers.response_error"]
reason = "read data and response are held by the clk side while the acknowledge is high, and the APB side takes them only on the synchronized acknowledge"

# POWER
# Feed points every 40 um along each M9 strap, listed by scripts/feed_points.py from the routed DEF.
[power]
sources.VDD = [["M9", 7.840, 2.620], ["M9", 7.840, 42.620], ["M9", 7.840, 82.620], ["M9", 7.840, 122.620], ["M9", 7.840, 162.620], ["M9", 27.840, 2.620], ["M9", 27.840, 42.620], ["M9", 27.840, 82.620], ["M9", 27.840, 122.620], ["M9", 27.840, 162.620], ["M9", 47.840, 2.620], ["M9", 47.840, 42.620], ["M9", 47.840, 82.620], ["M9", 47.840, 122.620], ["M9", 47.840, 162.620], ["M9", 67.840, 2.620], ["M9", 67.840, 42.620], ["M9", 67.840, 82.620], ["M9", 67.840, 122.620], ["M9", 67.840, 162.620], ["M9", 87.840, 2.620], ["M9", 87.840, 42.620], ["M9", 87.840, 82.620], ["M9", 87.840, 122.620], ["M9", 87.840, 162.620], ["M9", 107.840, 2.620], ["M9", 107.840, 42.620], ["M9", 107.840, 82.620], ["M9", 107.840, 122.620], ["M9", 107.840, 162.620], ["M9", 127.840, 2.620], ["M9", 127.840, 42.620], ["M9", 127.840, 82.620], ["M9", 127.840, 122.620], ["M9", 127.840, 162.620], ["M9", 147.840, 2.620], ["M9", 147.840, 42.620], ["M9", 147.840, 82.620], ["M9", 147.840, 122.620], ["M9", 147.840, 162.620], ["M9", 167.840, 2.620], ["M9", 167.840, 42.620], ["M9", 167.840, 82.620], ["M9", 167.840, 122.620], ["M9", 167.840, 162.620], ["M9", 187.840, 2.620], ["M9", 187.840, 42.620], ["M9", 187.840, 82.620], ["M9", 187.840, 122.620], ["M9", 187.840, 162.620], ["M9", 207.840, 2.620], ["M9", 207.840, 42.620], ["M9", 207.840, 82.620], ["M9", 207.840, 122.620], ["M9", 207.840, 162.620], ["M9", 227.840, 2.620], ["M9", 227.840, 42.620], ["M9", 227.840, 82.620], ["M9", 227.840, 122.620], ["M9", 227.840, 162.620]]
sources.VSS = [["M9", 5.240, 2.620], ["M9", 5.240, 42.620], ["M9", 5.240, 82.620], ["M9", 5.240, 122.620], ["M9", 5.240, 162.620], ["M9", 25.240, 2.620], ["M9", 25.240, 42.620], ["M9", 25.240, 82.620], ["M9", 25.240, 122.620], ["M9", 25.240, 162.620], ["M9", 45.240, 2.620], ["M9", 45.240, 42.620], ["M9", 45.240, 82.620], ["M9", 45.240, 122.620], ["M9", 45.240, 162.620], ["M9", 65.240, 2.620], ["M9", 65.240, 42.620], ["M9", 65.240, 82.620], ["M9", 65.240, 122.620], ["M9", 65.240, 162.620], ["M9", 85.240, 2.620], ["M9", 85.240, 42.620], ["M9", 85.240, 82.620], ["M9", 85.240, 122.620], ["M9", 85.240, 162.620], ["M9", 105.240, 2.620], ["M9", 105.240, 42.620], ["M9", 105.240, 82.620], ["M9", 105.240, 122.620], ["M9", 105.240, 162.620], ["M9", 125.240, 2.620], ["M9", 125.240, 42.620], ["M9", 125.240, 82.620], ["M9", 125.240, 122.620], ["M9", 125.240, 162.620], ["M9", 145.240, 2.620], ["M9", 145.240, 42.620], ["M9", 145.240, 82.620], ["M9", 145.240, 122.620], ["M9", 145.240, 162.620], ["M9", 165.240, 2.620], ["M9", 165.240, 42.620], ["M9", 165.240, 82.620], ["M9", 165.240, 122.620], ["M9", 165.240, 162.620], ["M9", 185.240, 2.620], ["M9", 185.240, 42.620], ["M9", 185.240, 82.620], ["M9", 185.240, 122.620], ["M9", 185.240, 162.620], ["M9", 205.240, 2.620], ["M9", 205.240, 42.620], ["M9", 205.240, 82.620], ["M9", 205.240, 122.620], ["M9", 205.240, 162.620], ["M9", 225.240, 2.620], ["M9", 225.240, 42.620], ["M9", 225.240, 82.620], ["M9", 225.240, 122.620], ["M9", 225.240, 162.620]]

# HAND-OFF VIEWS
# The text views committed in views/ against the ones that make views builds from the release 1.3
# layout. The LEF and pin order must not change from release 1.2's.
[[rebuilt]]
committed = "views/uoc.lef"
built = "build/counter_freeze/views/uoc.lef"

[[rebuilt]]
committed = "views/uoc_pins.txt"
built = "build/counter_freeze/views/uoc_pins.txt"

[[rebuilt]]
committed = "views/uoc_clock.rpt"
built = "build/counter_freeze/views/uoc_clock.rpt"

# FROZEN
# The routed database of release 1.2, as make rebuilds it. Every cell stays where it is (fill
# too), and only wires and vias below V5 change. The one spare flop that takes the freeze bit
# joins the register clock gate's subtree as a new sink.
[frozen]
start = "build/clock_power/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_8_3_flop_0"]
reason = "a metal-only ECO from release 1.2's spare cells; the spare flop that holds COUNT_FREEZE is a new sink of the register tree's leaf clknet_leaf_0__09170_"

# ECO TARGETS
# Derived from the edit before its ECO run (flow/counter_freeze/edit.tsv, touched nets from
# make counter-freeze-connect): no cell is added, removed, moved or resized. 43 nets are touched,
# 15 new nets, 18 existing nets that gain a pin (10 of them also lose one) and 10 tie nets of
# the used spare groups that lose pins, and every other net is held, so at most 43 are rerouted.
# The first edit, with CTRL bit 3 through an AO22 at the response flop, touched 44.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 43

# RELEASE 1.2 GOALS
# Kept from release 1.2: clock power at most 2.54 mW, standard-cell power below 10.38 mW, hold at
# least 10 ps in both modes at SS and FF, and setup at SS in func at least 50 ps.
[[goal]]
figure = "clock_power_mw"
max = 2.54

[[goal]]
figure = "cell_power_mw"
value = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max = 10.38

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
