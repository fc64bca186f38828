include = "signoff/uoc_1ghz.limits.toml"
design = "signoff/uoc_1ghz_design.json"

# 1.0 GHz part of release 1.6: release 1.6's function laid out from synthesis at 1.0 GHz (1,000 ps),
# inside the 850 MHz part's outline, pins, pin order and top supply mesh. The constraints are the 850 MHz
# part's files with the 1.0 GHz figures (constraints/uoc_grades.tcl), chosen by UOC_GRADE.
[files]
synth = "build/uoc_1ghz/synth/uoc.v"
def = "build/uoc_1ghz/final.def"
gds = "build/uoc_1ghz/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uoc_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_1ghz_shift.sdc"]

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
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ren_ready"
modes = ["shift"]
input_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ren_*"
modes = ["shift"]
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
sources.VDD = [["M9", 7.840, 2.620], ["M9", 7.840, 42.620], ["M9", 7.840, 82.620], ["M9", 7.840, 122.620], ["M9", 7.840, 162.620], ["M9", 27.840, 2.620], ["M9", 27.840, 42.620], ["M9", 27.840, 82.620], ["M9", 27.840, 122.620], ["M9", 27.840, 162.620], ["M9", 47.840, 2.620], ["M9", 47.840, 42.620], ["M9", 47.840, 82.620], ["M9", 47.840, 122.620], ["M9", 47.840, 162.620], ["M9", 67.840, 2.620], ["M9", 67.840, 42.620], ["M9", 67.840, 82.620], ["M9", 67.840, 122.620], ["M9", 67.840, 162.620], ["M9", 87.840, 2.620], ["M9", 87.840, 42.620], ["M9", 87.840, 82.620], ["M9", 87.840, 122.620], ["M9", 87.840, 162.620], ["M9", 107.840, 2.620], ["M9", 107.840, 42.620], ["M9", 107.840, 82.620], ["M9", 107.840, 122.620], ["M9", 107.840, 162.620], ["M9", 127.840, 2.620], ["M9", 127.840, 42.620], ["M9", 127.840, 82.620], ["M9", 127.840, 122.620], ["M9", 127.840, 162.620], ["M9", 147.840, 2.620], ["M9", 147.840, 42.620], ["M9", 147.840, 82.620], ["M9", 147.840, 122.620], ["M9", 147.840, 162.620], ["M9", 167.840, 2.620], ["M9", 167.840, 42.620], ["M9", 167.840, 82.620], ["M9", 167.840, 122.620], ["M9", 167.840, 162.620], ["M9", 187.840, 2.620], ["M9", 187.840, 42.620], ["M9", 187.840, 82.620], ["M9", 187.840, 122.620], ["M9", 187.840, 162.620], ["M9", 207.840, 2.620], ["M9", 207.840, 42.620], ["M9", 207.840, 82.620], ["M9", 207.840, 122.620], ["M9", 207.840, 162.620], ["M9", 227.840, 2.620], ["M9", 227.840, 42.620], ["M9", 227.840, 82.620], ["M9", 227.840, 122.620], ["M9", 227.840, 162.620]]
sources.VSS = [["M9", 5.240, 2.620], ["M9", 5.240, 42.620], ["M9", 5.240, 82.620], ["M9", 5.240, 122.620], ["M9", 5.240, 162.620], ["M9", 25.240, 2.620], ["M9", 25.240, 42.620], ["M9", 25.240, 82.620], ["M9", 25.240, 122.620], ["M9", 25.240, 162.620], ["M9", 45.240, 2.620], ["M9", 45.240, 42.620], ["M9", 45.240, 82.620], ["M9", 45.240, 122.620], ["M9", 45.240, 162.620], ["M9", 65.240, 2.620], ["M9", 65.240, 42.620], ["M9", 65.240, 82.620], ["M9", 65.240, 122.620], ["M9", 65.240, 162.620], ["M9", 85.240, 2.620], ["M9", 85.240, 42.620], ["M9", 85.240, 82.620], ["M9", 85.240, 122.620], ["M9", 85.240, 162.620], ["M9", 105.240, 2.620], ["M9", 105.240, 42.620], ["M9", 105.240, 82.620], ["M9", 105.240, 122.620], ["M9", 105.240, 162.620], ["M9", 125.240, 2.620], ["M9", 125.240, 42.620], ["M9", 125.240, 82.620], ["M9", 125.240, 122.620], ["M9", 125.240, 162.620], ["M9", 145.240, 2.620], ["M9", 145.240, 42.620], ["M9", 145.240, 82.620], ["M9", 145.240, 122.620], ["M9", 145.240, 162.620], ["M9", 165.240, 2.620], ["M9", 165.240, 42.620], ["M9", 165.240, 82.620], ["M9", 165.240, 122.620], ["M9", 165.240, 162.620], ["M9", 185.240, 2.620], ["M9", 185.240, 42.620], ["M9", 185.240, 82.620], ["M9", 185.240, 122.620], ["M9", 185.240, 162.620], ["M9", 205.240, 2.620], ["M9", 205.240, 42.620], ["M9", 205.240, 82.620], ["M9", 205.240, 122.620], ["M9", 205.240, 162.620], ["M9", 225.240, 2.620], ["M9", 225.240, 42.620], ["M9", 225.240, 82.620], ["M9", 225.240, 122.620], ["M9", 225.240, 162.620]]

# HAND-OFF VIEWS
# The LEF and pin order that make views builds from the 1.0 GHz layout are the one pair of files
# that both parts share. The 1.0 GHz part's clock report and timing models stand in views/uoc_1ghz.
[[rebuilt]]
committed = "views/uoc.lef"
built = "build/uoc_1ghz/views/uoc.lef"

[[rebuilt]]
committed = "views/uoc_pins.txt"
built = "build/uoc_1ghz/views/uoc_pins.txt"

[[rebuilt]]
committed = "views/uoc_1ghz/uoc_clock.rpt"
built = "build/uoc_1ghz/views/uoc_clock.rpt"

[[rebuilt]]
committed = "views/uoc_1ghz/uoc_ss.lib"
built = "build/uoc_1ghz/views/uoc_ss.lib"

[[rebuilt]]
committed = "views/uoc_1ghz/uoc_ff.lib"
built = "build/uoc_1ghz/views/uoc_ff.lib"

[[rebuilt]]
committed = "views/uoc_1ghz/uoc_shift_ss.lib"
built = "build/uoc_1ghz/views/uoc_shift_ss.lib"

[[rebuilt]]
committed = "views/uoc_1ghz/uoc_shift_ff.lib"
built = "build/uoc_1ghz/views/uoc_shift_ff.lib"

# FROZEN
# The routed database of release 1.2, as make rebuilds it, whose pins, pin order, outline and M8
# and M9 supply straps every 850 MHz release since has kept. Everything below M8 is laid out
# again, so that the part drops into the same footprint.
[frozen]
start = "build/clock_power/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the 1.0 GHz part is release 1.6's function placed and routed from synthesis at 1,000 ps inside the 850 MHz part's outline, pins, pin order and top supply mesh, so that it drops into the same footprint"
