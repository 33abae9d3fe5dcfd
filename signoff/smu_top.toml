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
