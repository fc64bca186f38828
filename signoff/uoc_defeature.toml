include = "signoff/uoc.limits.toml"
design = "eco/defeature/design.json"

# Release 1.1: the defeature ECO on the routed database of release 1.0.
[files]
synth = "build/defeature/synth/uoc.v"
def = "build/defeature/final.def"
gds = "build/defeature/final.gds"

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
# The text views committed in views/ against the ones that make views builds from the ECO layout.
# Release 1.2 changed the clock report, so release 1.1's stands in views/release_1.1.
[[rebuilt]]
committed = "views/uoc.lef"
built = "build/defeature/views/uoc.lef"

[[rebuilt]]
committed = "views/uoc_pins.txt"
built = "build/defeature/views/uoc_pins.txt"

[[rebuilt]]
committed = "views/release_1.1/uoc_clock.rpt"
built = "build/defeature/views/uoc_clock.rpt"

# FROZEN
# The routed database of release 1.0, as make rebuilds it. The ECO sweeps the 27 gates that fed
# the old mark and read-data inputs and are left without loads (16 inverters in front of the mark
# flops, the CTRL read-data cones of bits 1 and 2 and one repair inverter), and adds the two CTRL
# flops as sinks of the register tree. The fill taken out under new cells is not a start cell of
# the placement check.
[frozen]
start = "build/uoc/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_29205_", "_29206_", "_29207_", "_29208_", "_29209_", "_29210_", "_29211_", "_29212_",
    "_29213_", "_29214_", "_29215_", "_29216_", "_29217_", "_29218_", "_29219_", "_29220_",
    "_31091_", "_31092_", "_31093_", "_31094_", "_31095_", "_31096_", "_31097_", "_31098_",
    "_31099_", "_31100_", "rebuffer632",
    "u_apb_registers.move_elim_disable$_SDFFE_PP0P_", "u_apb_registers.zero_idiom_disable$_SDFFE_PP0P_",
]
reason = "gates swept by the ECO because the patch left them without loads, and the two new CTRL flops, which join the register clock tree"

# ECO TARGETS
# Bounds from the patch's synthesized cone (scripts/eco_cones.py) and the edit step, before
# placement and routing. The cone copies 57 gates and adds 2 flops, and each of the 16 changed
# mark flops may need one delay cell for hold: at most 75 cells added. The gates that fed only the
# 16 old mark inputs and the two old read-data bits are swept: 27, bounded at 30. The nets whose
# pins change are the cone's 59 new nets, the existing nets that its gates read and those that
# lose a pin, 136 in all, and the router also moves some neighbours' wiring: at most 200.
[[goal]]
figure = "cells_added"
max = 75

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
