# smu_tile: the compute tile, hardened once and placed eight times in smu_top.
kind = "block"
kit = "asap7"
cells = 56000                      # twice the 28,000-cell estimate at four lanes

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% static drop per rail; smu_top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Compute clock: 943 ps in functional mode, 100 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline from RTL freeze: the signed-off cell area of 4,166 um2 at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 7715.0
