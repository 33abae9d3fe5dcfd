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

# SUPPLY POINTS
# The macro is fed on its M9 straps at the points of a 50 um lattice that the grid
# stage writes to 2_2_supply_points.txt, one strap a line.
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
