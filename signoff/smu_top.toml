include = "signoff/smu_top.limits.toml"
design = "designs/smu_top.json"
patience = 3

[files]
synth = "build/smu_top/1_synth.v"
def = "build/smu_top/final.def"
gds = "build/smu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "smu_tile"
lef = "build/smu_tile/smu_tile.lef"
gds = "build/smu_tile/final.gds"
lib = { slow = "build/smu_tile/smu_tile_ss.lib", typical = "build/smu_tile/smu_tile_tt.lib", fast = "build/smu_tile/smu_tile_ff.lib" }

# PORT BUDGETS
# presetn clears the APB response registers inside one pclk period, so it is timed
# against pclk like the other APB inputs.
[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 4.0]

# The scan ports carry no functional data; a tenth of the period keeps them timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched after a first global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned, so paddr[1:0] is ignored, and the slave starts an access on psel alone and ends it with pready, as the interface specification says"

[[allow]]
what = "unread_input"
names = ["pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "CTRL, the only writable register, has three bits; the other bits of a write are ignored"

# SUPPLY POINTS
# The macro is fed on its M9 straps at the points of a 50 um lattice. The lists are
# copied from 2_2_supply_points.txt, which the grid stage writes, and must be copied
# again when the grid changes.
[power]
sources.VDD = [
    ["M9", 23.910, 25.000], ["M9", 23.910, 75.000], ["M9", 23.910, 125.000], ["M9", 23.910, 175.000], ["M9", 23.910, 225.000],
    ["M9", 73.910, 25.000], ["M9", 73.910, 75.000], ["M9", 73.910, 125.000], ["M9", 73.910, 175.000], ["M9", 73.910, 225.000],
    ["M9", 123.910, 25.000], ["M9", 123.910, 75.000], ["M9", 123.910, 125.000], ["M9", 123.910, 175.000], ["M9", 123.910, 225.000],
    ["M9", 173.910, 25.000], ["M9", 173.910, 75.000], ["M9", 173.910, 125.000], ["M9", 173.910, 175.000], ["M9", 173.910, 225.000],
    ["M9", 223.910, 25.000], ["M9", 223.910, 75.000], ["M9", 223.910, 125.000], ["M9", 223.910, 175.000], ["M9", 223.910, 225.000],
    ["M9", 273.910, 25.000], ["M9", 273.910, 75.000], ["M9", 273.910, 125.000], ["M9", 273.910, 175.000], ["M9", 273.910, 225.000],
    ["M9", 323.910, 25.000], ["M9", 323.910, 75.000], ["M9", 323.910, 125.000], ["M9", 323.910, 175.000], ["M9", 323.910, 225.000],
    ["M9", 373.910, 25.000], ["M9", 373.910, 75.000], ["M9", 373.910, 125.000], ["M9", 373.910, 175.000], ["M9", 373.910, 225.000],
    ["M9", 423.910, 25.000], ["M9", 423.910, 75.000], ["M9", 423.910, 125.000], ["M9", 423.910, 175.000], ["M9", 423.910, 225.000],
]
sources.VSS = [
    ["M9", 30.160, 25.000], ["M9", 30.160, 75.000], ["M9", 30.160, 125.000], ["M9", 30.160, 175.000], ["M9", 30.160, 225.000],
    ["M9", 80.160, 25.000], ["M9", 80.160, 75.000], ["M9", 80.160, 125.000], ["M9", 80.160, 175.000], ["M9", 80.160, 225.000],
    ["M9", 130.160, 25.000], ["M9", 130.160, 75.000], ["M9", 130.160, 125.000], ["M9", 130.160, 175.000], ["M9", 130.160, 225.000],
    ["M9", 180.160, 25.000], ["M9", 180.160, 75.000], ["M9", 180.160, 125.000], ["M9", 180.160, 175.000], ["M9", 180.160, 225.000],
    ["M9", 230.160, 25.000], ["M9", 230.160, 75.000], ["M9", 230.160, 125.000], ["M9", 230.160, 175.000], ["M9", 230.160, 225.000],
    ["M9", 280.160, 25.000], ["M9", 280.160, 75.000], ["M9", 280.160, 125.000], ["M9", 280.160, 175.000], ["M9", 280.160, 225.000],
    ["M9", 330.160, 25.000], ["M9", 330.160, 75.000], ["M9", 330.160, 125.000], ["M9", 330.160, 175.000], ["M9", 330.160, 225.000],
    ["M9", 380.160, 25.000], ["M9", 380.160, 75.000], ["M9", 380.160, 125.000], ["M9", 380.160, 175.000], ["M9", 380.160, 225.000],
    ["M9", 430.160, 25.000], ["M9", 430.160, 75.000], ["M9", 430.160, 125.000], ["M9", 430.160, 175.000], ["M9", 430.160, 225.000],
]

# CLOCK-DOMAIN CROSSINGS
# The specification, section Clock-domain crossings, gives each scheme.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl", "u_apb.req", "u_csr.ack", "u_csr.busy_reset"]
reason = "CTRL's bits, the register-read request and its acknowledge, and the compute-reset flag each pass two flops of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.index"]
to = ["u_csr.hold"]
reason = "the register index stands still while the request is out, and the clk side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold"]
to = ["u_apb.prdata"]
reason = "the read value stands still until the acknowledge, and the pclk side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_clk.stage_1_n", "u_rst_sync_clk.stage_2_n"]
reason = "rst_n is asynchronous and is released through the clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the synchronizer asserts the compute reset at once through its clear, as the specification requires for the ready outputs (review finding E3); the synchronous resets that it feeds stay asserted for at least two clk edges, so a register that goes metastable at the first edge is cleared at the next, and the release is synchronized"
