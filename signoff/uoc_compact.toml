include = "signoff/uoc_compact.limits.toml"
design = "eco/crossing_reset/design.json"

# Compact part of release 1.6: release 1.6's function at 850 MHz, laid out from synthesis in the
# compact part's outline, with pins on the same edges in the same order as the 850 MHz part.
[files]
synth = "build/uoc_compact/synth/uoc.v"
def = "build/uoc_compact/final.def"
gds = "build/uoc_compact/final.gds"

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
from = ["u_apb_registers.request", "u_apb_registers.access_open", "u_apb_registers.acknowledge"]
reason = "four-phase request and acknowledge levels between apb_clk and clk, and the open level that keeps the core-reset flag from the end of the setup phase, each through a two-flop synchronizer"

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
sources.VDD = [["M9", 7.840, 15.870], ["M9", 7.840, 55.870], ["M9", 7.840, 95.870], ["M9", 7.840, 135.870], ["M9", 27.840, 15.870], ["M9", 27.840, 55.870], ["M9", 27.840, 95.870], ["M9", 27.840, 135.870], ["M9", 47.840, 15.870], ["M9", 47.840, 55.870], ["M9", 47.840, 95.870], ["M9", 47.840, 135.870], ["M9", 67.840, 15.870], ["M9", 67.840, 55.870], ["M9", 67.840, 95.870], ["M9", 67.840, 135.870], ["M9", 87.840, 15.870], ["M9", 87.840, 55.870], ["M9", 87.840, 95.870], ["M9", 87.840, 135.870], ["M9", 107.840, 15.870], ["M9", 107.840, 55.870], ["M9", 107.840, 95.870], ["M9", 107.840, 135.870], ["M9", 127.840, 15.870], ["M9", 127.840, 55.870], ["M9", 127.840, 95.870], ["M9", 127.840, 135.870], ["M9", 147.840, 15.870], ["M9", 147.840, 55.870], ["M9", 147.840, 95.870], ["M9", 147.840, 135.870], ["M9", 167.840, 15.870], ["M9", 167.840, 55.870], ["M9", 167.840, 95.870], ["M9", 167.840, 135.870], ["M9", 187.840, 15.870], ["M9", 187.840, 55.870], ["M9", 187.840, 95.870], ["M9", 187.840, 135.870], ["M9", 207.840, 15.870], ["M9", 207.840, 55.870], ["M9", 207.840, 95.870], ["M9", 207.840, 135.870]]
sources.VSS = [["M9", 5.240, 15.870], ["M9", 5.240, 55.870], ["M9", 5.240, 95.870], ["M9", 5.240, 135.870], ["M9", 25.240, 15.870], ["M9", 25.240, 55.870], ["M9", 25.240, 95.870], ["M9", 25.240, 135.870], ["M9", 45.240, 15.870], ["M9", 45.240, 55.870], ["M9", 45.240, 95.870], ["M9", 45.240, 135.870], ["M9", 65.240, 15.870], ["M9", 65.240, 55.870], ["M9", 65.240, 95.870], ["M9", 65.240, 135.870], ["M9", 85.240, 15.870], ["M9", 85.240, 55.870], ["M9", 85.240, 95.870], ["M9", 85.240, 135.870], ["M9", 105.240, 15.870], ["M9", 105.240, 55.870], ["M9", 105.240, 95.870], ["M9", 105.240, 135.870], ["M9", 125.240, 15.870], ["M9", 125.240, 55.870], ["M9", 125.240, 95.870], ["M9", 125.240, 135.870], ["M9", 145.240, 15.870], ["M9", 145.240, 55.870], ["M9", 145.240, 95.870], ["M9", 145.240, 135.870], ["M9", 165.240, 15.870], ["M9", 165.240, 55.870], ["M9", 165.240, 95.870], ["M9", 165.240, 135.870], ["M9", 185.240, 15.870], ["M9", 185.240, 55.870], ["M9", 185.240, 95.870], ["M9", 185.240, 135.870], ["M9", 205.240, 15.870], ["M9", 205.240, 55.870], ["M9", 205.240, 95.870], ["M9", 205.240, 135.870]]

# HAND-OFF VIEWS
# The compact part's LEF, pin order, clock report and timing models stand in views/uoc_compact.
# views/uoc.lef and views/uoc_pins.txt belong to the 850 MHz and 1.0 GHz parts.
[[rebuilt]]
committed = "views/uoc_compact/uoc.lef"
built = "build/uoc_compact/views/uoc.lef"

[[rebuilt]]
committed = "views/uoc_compact/uoc_pins.txt"
built = "build/uoc_compact/views/uoc_pins.txt"

[[rebuilt]]
committed = "views/uoc_compact/uoc_clock.rpt"
built = "build/uoc_compact/views/uoc_clock.rpt"

[[rebuilt]]
committed = "views/uoc_compact/uoc_ss.lib"
built = "build/uoc_compact/views/uoc_ss.lib"

[[rebuilt]]
committed = "views/uoc_compact/uoc_ff.lib"
built = "build/uoc_compact/views/uoc_ff.lib"

[[rebuilt]]
committed = "views/uoc_compact/uoc_shift_ss.lib"
built = "build/uoc_compact/views/uoc_shift_ss.lib"

[[rebuilt]]
committed = "views/uoc_compact/uoc_shift_ff.lib"
built = "build/uoc_compact/views/uoc_shift_ff.lib"

# HOLD
# Hold keeps 10 ps in both modes at SS and FF, as in releases 1.2 to 1.4.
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
