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

# RELEASE 1.1 POWER GOAL
# Ten percent under release 1.0's 145.7 mW on the same workload, the tiles included
[[goal]]
figure = "power_mw"
max = 131.1

# SUPPLY POINTS
# The bumps' landing pads join the M9 straps at these points. This part is
# written by scripts/supply_points.py from 2_2_supply_points.txt, which the grid stage
# writes, and make signoff stops while the two differ.
[power]
sources.VDD = [
    ["M9", 20.160, 17.880], ["M9", 20.160, 25.000], ["M9", 20.160, 32.120], ["M9", 26.160, 17.880],
    ["M9", 26.160, 25.000], ["M9", 26.160, 32.120], ["M9", 20.160, 67.880], ["M9", 20.160, 75.000],
    ["M9", 20.160, 82.120], ["M9", 26.160, 67.880], ["M9", 26.160, 75.000], ["M9", 26.160, 82.120],
    ["M9", 20.160, 117.880], ["M9", 20.160, 125.000], ["M9", 20.160, 132.120], ["M9", 26.160, 117.880],
    ["M9", 26.160, 125.000], ["M9", 26.160, 132.120], ["M9", 20.160, 167.880], ["M9", 20.160, 175.000],
    ["M9", 20.160, 182.120], ["M9", 26.160, 167.880], ["M9", 26.160, 175.000], ["M9", 26.160, 182.120],
    ["M9", 20.160, 217.880], ["M9", 20.160, 225.000], ["M9", 20.160, 232.120], ["M9", 26.160, 217.880],
    ["M9", 26.160, 225.000], ["M9", 26.160, 232.120], ["M9", 68.160, 17.880], ["M9", 68.160, 25.000],
    ["M9", 68.160, 32.120], ["M9", 74.160, 17.880], ["M9", 74.160, 25.000], ["M9", 74.160, 32.120],
    ["M9", 80.160, 17.880], ["M9", 80.160, 25.000], ["M9", 80.160, 32.120], ["M9", 68.160, 67.880],
    ["M9", 68.160, 75.000], ["M9", 68.160, 82.120], ["M9", 74.160, 67.880], ["M9", 74.160, 75.000],
    ["M9", 74.160, 82.120], ["M9", 80.160, 67.880], ["M9", 80.160, 75.000], ["M9", 80.160, 82.120],
    ["M9", 68.160, 117.880], ["M9", 68.160, 125.000], ["M9", 68.160, 132.120], ["M9", 74.160, 117.880],
    ["M9", 74.160, 125.000], ["M9", 74.160, 132.120], ["M9", 80.160, 117.880], ["M9", 80.160, 125.000],
    ["M9", 80.160, 132.120], ["M9", 68.160, 167.880], ["M9", 68.160, 175.000], ["M9", 68.160, 182.120],
    ["M9", 74.160, 167.880], ["M9", 74.160, 175.000], ["M9", 74.160, 182.120], ["M9", 80.160, 167.880],
    ["M9", 80.160, 175.000], ["M9", 80.160, 182.120], ["M9", 68.160, 217.880], ["M9", 68.160, 225.000],
    ["M9", 68.160, 232.120], ["M9", 74.160, 217.880], ["M9", 74.160, 225.000], ["M9", 74.160, 232.120],
    ["M9", 80.160, 217.880], ["M9", 80.160, 225.000], ["M9", 80.160, 232.120], ["M9", 122.160, 17.880],
    ["M9", 122.160, 25.000], ["M9", 122.160, 32.120], ["M9", 128.160, 17.880], ["M9", 128.160, 25.000],
    ["M9", 128.160, 32.120], ["M9", 122.160, 67.880], ["M9", 122.160, 75.000], ["M9", 122.160, 82.120],
    ["M9", 128.160, 67.880], ["M9", 128.160, 75.000], ["M9", 128.160, 82.120], ["M9", 122.160, 117.880],
    ["M9", 122.160, 125.000], ["M9", 122.160, 132.120], ["M9", 128.160, 117.880], ["M9", 128.160, 125.000],
    ["M9", 128.160, 132.120], ["M9", 122.160, 167.880], ["M9", 122.160, 175.000], ["M9", 122.160, 182.120],
    ["M9", 128.160, 167.880], ["M9", 128.160, 175.000], ["M9", 128.160, 182.120], ["M9", 122.160, 217.880],
    ["M9", 122.160, 225.000], ["M9", 122.160, 232.120], ["M9", 128.160, 217.880], ["M9", 128.160, 225.000],
    ["M9", 128.160, 232.120], ["M9", 170.160, 17.880], ["M9", 170.160, 25.000], ["M9", 170.160, 32.120],
    ["M9", 176.160, 17.880], ["M9", 176.160, 25.000], ["M9", 176.160, 32.120], ["M9", 170.160, 67.880],
    ["M9", 170.160, 75.000], ["M9", 170.160, 82.120], ["M9", 176.160, 67.880], ["M9", 176.160, 75.000],
    ["M9", 176.160, 82.120], ["M9", 170.160, 117.880], ["M9", 170.160, 125.000], ["M9", 170.160, 132.120],
    ["M9", 176.160, 117.880], ["M9", 176.160, 125.000], ["M9", 176.160, 132.120], ["M9", 170.160, 167.880],
    ["M9", 170.160, 175.000], ["M9", 170.160, 182.120], ["M9", 176.160, 167.880], ["M9", 176.160, 175.000],
    ["M9", 176.160, 182.120], ["M9", 170.160, 217.880], ["M9", 170.160, 225.000], ["M9", 170.160, 232.120],
    ["M9", 176.160, 217.880], ["M9", 176.160, 225.000], ["M9", 176.160, 232.120], ["M9", 218.160, 17.880],
    ["M9", 218.160, 25.000], ["M9", 218.160, 32.120], ["M9", 224.160, 17.880], ["M9", 224.160, 25.000],
    ["M9", 224.160, 32.120], ["M9", 230.160, 17.880], ["M9", 230.160, 25.000], ["M9", 230.160, 32.120],
    ["M9", 218.160, 67.880], ["M9", 218.160, 75.000], ["M9", 218.160, 82.120], ["M9", 224.160, 67.880],
    ["M9", 224.160, 75.000], ["M9", 224.160, 82.120], ["M9", 230.160, 67.880], ["M9", 230.160, 75.000],
    ["M9", 230.160, 82.120], ["M9", 218.160, 117.880], ["M9", 218.160, 125.000], ["M9", 218.160, 132.120],
    ["M9", 224.160, 117.880], ["M9", 224.160, 125.000], ["M9", 224.160, 132.120], ["M9", 230.160, 117.880],
    ["M9", 230.160, 125.000], ["M9", 230.160, 132.120], ["M9", 218.160, 167.880], ["M9", 218.160, 175.000],
    ["M9", 218.160, 182.120], ["M9", 224.160, 167.880], ["M9", 224.160, 175.000], ["M9", 224.160, 182.120],
    ["M9", 230.160, 167.880], ["M9", 230.160, 175.000], ["M9", 230.160, 182.120], ["M9", 218.160, 217.880],
    ["M9", 218.160, 225.000], ["M9", 218.160, 232.120], ["M9", 224.160, 217.880], ["M9", 224.160, 225.000],
    ["M9", 224.160, 232.120], ["M9", 230.160, 217.880], ["M9", 230.160, 225.000], ["M9", 230.160, 232.120],
    ["M9", 272.160, 17.880], ["M9", 272.160, 25.000], ["M9", 272.160, 32.120], ["M9", 278.160, 17.880],
    ["M9", 278.160, 25.000], ["M9", 278.160, 32.120], ["M9", 272.160, 67.880], ["M9", 272.160, 75.000],
    ["M9", 272.160, 82.120], ["M9", 278.160, 67.880], ["M9", 278.160, 75.000], ["M9", 278.160, 82.120],
    ["M9", 272.160, 117.880], ["M9", 272.160, 125.000], ["M9", 272.160, 132.120], ["M9", 278.160, 117.880],
    ["M9", 278.160, 125.000], ["M9", 278.160, 132.120], ["M9", 272.160, 167.880], ["M9", 272.160, 175.000],
    ["M9", 272.160, 182.120], ["M9", 278.160, 167.880], ["M9", 278.160, 175.000], ["M9", 278.160, 182.120],
    ["M9", 272.160, 217.880], ["M9", 272.160, 225.000], ["M9", 272.160, 232.120], ["M9", 278.160, 217.880],
    ["M9", 278.160, 225.000], ["M9", 278.160, 232.120], ["M9", 320.160, 17.880], ["M9", 320.160, 25.000],
    ["M9", 320.160, 32.120], ["M9", 326.160, 17.880], ["M9", 326.160, 25.000], ["M9", 326.160, 32.120],
    ["M9", 320.160, 67.880], ["M9", 320.160, 75.000], ["M9", 320.160, 82.120], ["M9", 326.160, 67.880],
    ["M9", 326.160, 75.000], ["M9", 326.160, 82.120], ["M9", 320.160, 117.880], ["M9", 320.160, 125.000],
    ["M9", 320.160, 132.120], ["M9", 326.160, 117.880], ["M9", 326.160, 125.000], ["M9", 326.160, 132.120],
    ["M9", 320.160, 167.880], ["M9", 320.160, 175.000], ["M9", 320.160, 182.120], ["M9", 326.160, 167.880],
    ["M9", 326.160, 175.000], ["M9", 326.160, 182.120], ["M9", 320.160, 217.880], ["M9", 320.160, 225.000],
    ["M9", 320.160, 232.120], ["M9", 326.160, 217.880], ["M9", 326.160, 225.000], ["M9", 326.160, 232.120],
    ["M9", 368.160, 17.880], ["M9", 368.160, 25.000], ["M9", 368.160, 32.120], ["M9", 374.160, 17.880],
    ["M9", 374.160, 25.000], ["M9", 374.160, 32.120], ["M9", 380.160, 17.880], ["M9", 380.160, 25.000],
    ["M9", 380.160, 32.120], ["M9", 368.160, 67.880], ["M9", 368.160, 75.000], ["M9", 368.160, 82.120],
    ["M9", 374.160, 67.880], ["M9", 374.160, 75.000], ["M9", 374.160, 82.120], ["M9", 380.160, 67.880],
    ["M9", 380.160, 75.000], ["M9", 380.160, 82.120], ["M9", 368.160, 117.880], ["M9", 368.160, 125.000],
    ["M9", 368.160, 132.120], ["M9", 374.160, 117.880], ["M9", 374.160, 125.000], ["M9", 374.160, 132.120],
    ["M9", 380.160, 117.880], ["M9", 380.160, 125.000], ["M9", 380.160, 132.120], ["M9", 368.160, 167.880],
    ["M9", 368.160, 175.000], ["M9", 368.160, 182.120], ["M9", 374.160, 167.880], ["M9", 374.160, 175.000],
    ["M9", 374.160, 182.120], ["M9", 380.160, 167.880], ["M9", 380.160, 175.000], ["M9", 380.160, 182.120],
    ["M9", 368.160, 217.880], ["M9", 368.160, 225.000], ["M9", 368.160, 232.120], ["M9", 374.160, 217.880],
    ["M9", 374.160, 225.000], ["M9", 374.160, 232.120], ["M9", 380.160, 217.880], ["M9", 380.160, 225.000],
    ["M9", 380.160, 232.120], ["M9", 422.160, 17.880], ["M9", 422.160, 25.000], ["M9", 422.160, 32.120],
    ["M9", 428.160, 17.880], ["M9", 428.160, 25.000], ["M9", 428.160, 32.120], ["M9", 422.160, 67.880],
    ["M9", 422.160, 75.000], ["M9", 422.160, 82.120], ["M9", 428.160, 67.880], ["M9", 428.160, 75.000],
    ["M9", 428.160, 82.120], ["M9", 422.160, 117.880], ["M9", 422.160, 125.000], ["M9", 422.160, 132.120],
    ["M9", 428.160, 117.880], ["M9", 428.160, 125.000], ["M9", 428.160, 132.120], ["M9", 422.160, 167.880],
    ["M9", 422.160, 175.000], ["M9", 422.160, 182.120], ["M9", 428.160, 167.880], ["M9", 428.160, 175.000],
    ["M9", 428.160, 182.120], ["M9", 422.160, 217.880], ["M9", 422.160, 225.000], ["M9", 422.160, 232.120],
    ["M9", 428.160, 217.880], ["M9", 428.160, 225.000], ["M9", 428.160, 232.120],
]
sources.VSS = [
    ["M9", 47.160, 17.880], ["M9", 47.160, 25.000], ["M9", 47.160, 32.120], ["M9", 53.160, 17.880],
    ["M9", 53.160, 25.000], ["M9", 53.160, 32.120], ["M9", 47.160, 67.880], ["M9", 47.160, 75.000],
    ["M9", 47.160, 82.120], ["M9", 53.160, 67.880], ["M9", 53.160, 75.000], ["M9", 53.160, 82.120],
    ["M9", 47.160, 117.880], ["M9", 47.160, 125.000], ["M9", 47.160, 132.120], ["M9", 53.160, 117.880],
    ["M9", 53.160, 125.000], ["M9", 53.160, 132.120], ["M9", 47.160, 167.880], ["M9", 47.160, 175.000],
    ["M9", 47.160, 182.120], ["M9", 53.160, 167.880], ["M9", 53.160, 175.000], ["M9", 53.160, 182.120],
    ["M9", 47.160, 217.880], ["M9", 47.160, 225.000], ["M9", 47.160, 232.120], ["M9", 53.160, 217.880],
    ["M9", 53.160, 225.000], ["M9", 53.160, 232.120], ["M9", 95.160, 17.880], ["M9", 95.160, 25.000],
    ["M9", 95.160, 32.120], ["M9", 101.160, 17.880], ["M9", 101.160, 25.000], ["M9", 101.160, 32.120],
    ["M9", 95.160, 67.880], ["M9", 95.160, 75.000], ["M9", 95.160, 82.120], ["M9", 101.160, 67.880],
    ["M9", 101.160, 75.000], ["M9", 101.160, 82.120], ["M9", 95.160, 117.880], ["M9", 95.160, 125.000],
    ["M9", 95.160, 132.120], ["M9", 101.160, 117.880], ["M9", 101.160, 125.000], ["M9", 101.160, 132.120],
    ["M9", 95.160, 167.880], ["M9", 95.160, 175.000], ["M9", 95.160, 182.120], ["M9", 101.160, 167.880],
    ["M9", 101.160, 175.000], ["M9", 101.160, 182.120], ["M9", 95.160, 217.880], ["M9", 95.160, 225.000],
    ["M9", 95.160, 232.120], ["M9", 101.160, 217.880], ["M9", 101.160, 225.000], ["M9", 101.160, 232.120],
    ["M9", 143.160, 17.880], ["M9", 143.160, 25.000], ["M9", 143.160, 32.120], ["M9", 149.160, 17.880],
    ["M9", 149.160, 25.000], ["M9", 149.160, 32.120], ["M9", 155.160, 17.880], ["M9", 155.160, 25.000],
    ["M9", 155.160, 32.120], ["M9", 143.160, 67.880], ["M9", 143.160, 75.000], ["M9", 143.160, 82.120],
    ["M9", 149.160, 67.880], ["M9", 149.160, 75.000], ["M9", 149.160, 82.120], ["M9", 155.160, 67.880],
    ["M9", 155.160, 75.000], ["M9", 155.160, 82.120], ["M9", 143.160, 117.880], ["M9", 143.160, 125.000],
    ["M9", 143.160, 132.120], ["M9", 149.160, 117.880], ["M9", 149.160, 125.000], ["M9", 149.160, 132.120],
    ["M9", 155.160, 117.880], ["M9", 155.160, 125.000], ["M9", 155.160, 132.120], ["M9", 143.160, 167.880],
    ["M9", 143.160, 175.000], ["M9", 143.160, 182.120], ["M9", 149.160, 167.880], ["M9", 149.160, 175.000],
    ["M9", 149.160, 182.120], ["M9", 155.160, 167.880], ["M9", 155.160, 175.000], ["M9", 155.160, 182.120],
    ["M9", 143.160, 217.880], ["M9", 143.160, 225.000], ["M9", 143.160, 232.120], ["M9", 149.160, 217.880],
    ["M9", 149.160, 225.000], ["M9", 149.160, 232.120], ["M9", 155.160, 217.880], ["M9", 155.160, 225.000],
    ["M9", 155.160, 232.120], ["M9", 197.160, 17.880], ["M9", 197.160, 25.000], ["M9", 197.160, 32.120],
    ["M9", 203.160, 17.880], ["M9", 203.160, 25.000], ["M9", 203.160, 32.120], ["M9", 197.160, 67.880],
    ["M9", 197.160, 75.000], ["M9", 197.160, 82.120], ["M9", 203.160, 67.880], ["M9", 203.160, 75.000],
    ["M9", 203.160, 82.120], ["M9", 197.160, 117.880], ["M9", 197.160, 125.000], ["M9", 197.160, 132.120],
    ["M9", 203.160, 117.880], ["M9", 203.160, 125.000], ["M9", 203.160, 132.120], ["M9", 197.160, 167.880],
    ["M9", 197.160, 175.000], ["M9", 197.160, 182.120], ["M9", 203.160, 167.880], ["M9", 203.160, 175.000],
    ["M9", 203.160, 182.120], ["M9", 197.160, 217.880], ["M9", 197.160, 225.000], ["M9", 197.160, 232.120],
    ["M9", 203.160, 217.880], ["M9", 203.160, 225.000], ["M9", 203.160, 232.120], ["M9", 245.160, 17.880],
    ["M9", 245.160, 25.000], ["M9", 245.160, 32.120], ["M9", 251.160, 17.880], ["M9", 251.160, 25.000],
    ["M9", 251.160, 32.120], ["M9", 245.160, 67.880], ["M9", 245.160, 75.000], ["M9", 245.160, 82.120],
    ["M9", 251.160, 67.880], ["M9", 251.160, 75.000], ["M9", 251.160, 82.120], ["M9", 245.160, 117.880],
    ["M9", 245.160, 125.000], ["M9", 245.160, 132.120], ["M9", 251.160, 117.880], ["M9", 251.160, 125.000],
    ["M9", 251.160, 132.120], ["M9", 245.160, 167.880], ["M9", 245.160, 175.000], ["M9", 245.160, 182.120],
    ["M9", 251.160, 167.880], ["M9", 251.160, 175.000], ["M9", 251.160, 182.120], ["M9", 245.160, 217.880],
    ["M9", 245.160, 225.000], ["M9", 245.160, 232.120], ["M9", 251.160, 217.880], ["M9", 251.160, 225.000],
    ["M9", 251.160, 232.120], ["M9", 293.160, 17.880], ["M9", 293.160, 25.000], ["M9", 293.160, 32.120],
    ["M9", 299.160, 17.880], ["M9", 299.160, 25.000], ["M9", 299.160, 32.120], ["M9", 305.160, 17.880],
    ["M9", 305.160, 25.000], ["M9", 305.160, 32.120], ["M9", 293.160, 67.880], ["M9", 293.160, 75.000],
    ["M9", 293.160, 82.120], ["M9", 299.160, 67.880], ["M9", 299.160, 75.000], ["M9", 299.160, 82.120],
    ["M9", 305.160, 67.880], ["M9", 305.160, 75.000], ["M9", 305.160, 82.120], ["M9", 293.160, 117.880],
    ["M9", 293.160, 125.000], ["M9", 293.160, 132.120], ["M9", 299.160, 117.880], ["M9", 299.160, 125.000],
    ["M9", 299.160, 132.120], ["M9", 305.160, 117.880], ["M9", 305.160, 125.000], ["M9", 305.160, 132.120],
    ["M9", 293.160, 167.880], ["M9", 293.160, 175.000], ["M9", 293.160, 182.120], ["M9", 299.160, 167.880],
    ["M9", 299.160, 175.000], ["M9", 299.160, 182.120], ["M9", 305.160, 167.880], ["M9", 305.160, 175.000],
    ["M9", 305.160, 182.120], ["M9", 293.160, 217.880], ["M9", 293.160, 225.000], ["M9", 293.160, 232.120],
    ["M9", 299.160, 217.880], ["M9", 299.160, 225.000], ["M9", 299.160, 232.120], ["M9", 305.160, 217.880],
    ["M9", 305.160, 225.000], ["M9", 305.160, 232.120], ["M9", 347.160, 17.880], ["M9", 347.160, 25.000],
    ["M9", 347.160, 32.120], ["M9", 353.160, 17.880], ["M9", 353.160, 25.000], ["M9", 353.160, 32.120],
    ["M9", 347.160, 67.880], ["M9", 347.160, 75.000], ["M9", 347.160, 82.120], ["M9", 353.160, 67.880],
    ["M9", 353.160, 75.000], ["M9", 353.160, 82.120], ["M9", 347.160, 117.880], ["M9", 347.160, 125.000],
    ["M9", 347.160, 132.120], ["M9", 353.160, 117.880], ["M9", 353.160, 125.000], ["M9", 353.160, 132.120],
    ["M9", 347.160, 167.880], ["M9", 347.160, 175.000], ["M9", 347.160, 182.120], ["M9", 353.160, 167.880],
    ["M9", 353.160, 175.000], ["M9", 353.160, 182.120], ["M9", 347.160, 217.880], ["M9", 347.160, 225.000],
    ["M9", 347.160, 232.120], ["M9", 353.160, 217.880], ["M9", 353.160, 225.000], ["M9", 353.160, 232.120],
    ["M9", 395.160, 17.880], ["M9", 395.160, 25.000], ["M9", 395.160, 32.120], ["M9", 401.160, 17.880],
    ["M9", 401.160, 25.000], ["M9", 401.160, 32.120], ["M9", 395.160, 67.880], ["M9", 395.160, 75.000],
    ["M9", 395.160, 82.120], ["M9", 401.160, 67.880], ["M9", 401.160, 75.000], ["M9", 401.160, 82.120],
    ["M9", 395.160, 117.880], ["M9", 395.160, 125.000], ["M9", 395.160, 132.120], ["M9", 401.160, 117.880],
    ["M9", 401.160, 125.000], ["M9", 401.160, 132.120], ["M9", 395.160, 167.880], ["M9", 395.160, 175.000],
    ["M9", 395.160, 182.120], ["M9", 401.160, 167.880], ["M9", 401.160, 175.000], ["M9", 401.160, 182.120],
    ["M9", 395.160, 217.880], ["M9", 395.160, 225.000], ["M9", 395.160, 232.120], ["M9", 401.160, 217.880],
    ["M9", 401.160, 225.000], ["M9", 401.160, 232.120],
]
