# smu_top: the macro's top level, with eight smu_tile instances and eight SRAMs.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own 15,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail; smu_tile has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943               # every crossing and asynchronous input within one compute period

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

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

# APB clock: 100 MHz in both modes, asynchronous to clk.
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Drivers and loads at every port, clocks included.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Functional budgets, against the mean clock arrival at the registers.
[[timing.port]]
name = ["act_*", "wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift at 100 MHz: every port gets half the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained dense issue rate: a dense step takes 128 / lanes cycles.
[[goal]]
figure = "dense_step_ratio"
value = "bench_dense_step_cycles * bench_lanes / 128"
max = 1.01

# Half-zero steps, recorded against the issue bound of 64 / lanes cycles.
[[goal]]
figure = "half_step_ratio"
value = "bench_half_step_cycles * bench_lanes / 64"

# Outline from RTL freeze: four tiles a row with their channels, and the spine of
# upright SRAMs, 445.82 x 247.05 um.
[[goal]]
figure = "die_area_um2"
max = 110150.0
