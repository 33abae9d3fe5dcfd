# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/smu_tile_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue and reset, from the feeder registers of the tile row
set_input_delay {*}$outside -max 425 [get_ports {iss_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {iss_* rst_n}]

# Weight load, from the feeder registers of this tile
set_input_delay {*}$outside -max 425 [get_ports wld_*]
set_input_delay {*}$outside -min 0 [get_ports wld_*]

# Drain, to and from the drain registers of the tile pair
set_input_delay {*}$outside -max 425 [get_ports {drn_valid drn_row*}]
set_input_delay {*}$outside -min 0 [get_ports {drn_valid drn_row*}]
set_output_delay {*}$outside -max 425 [get_ports drn_data*]
set_output_delay {*}$outside -min 0 [get_ports drn_data*]

# Scan ports. The scan enable is left free here and timed as data, so that it gets
# a buffer tree and the shift paths are timed at the functional clock too.
set_input_delay {*}$outside -max 425 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
