include = "signoff/smu_tile.limits.toml"
design = "designs/smu_tile.json"

[files]
synth = "build/smu_tile/1_synth.v"
def = "build/smu_tile/final.def"
gds = "build/smu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_tile_shift.sdc"]

# PORT BUDGETS
# The tile sits between the top's feeder registers and its drain registers; the
# derivation is in the specification, section Tile boundary budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["iss_*", "wld_*", "drn_*", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# UNREAD INPUTS
# test_mode is one of the tile's fixed ports. Only a reset synchronizer would read
# it, and the tile takes its reset already synchronized and registered by the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top synchronizes rst_n before the tile, so the tile has no reset synchronizer for test_mode to bypass"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first global placement"

# MACROS OF THE BENCH
# The tile is tested where it stands, in the top's bench, which needs the top's SRAMs.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# RELEASE 1.1 POWER GOAL
# Ten percent under release 1.0's 9.44 mW on the same workload
[[goal]]
figure = "power_mw"
max = 8.50
