# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Functional mode keeps scan shift off and the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/smu_top_common.sdc

# COMPUTE RESET
# rst_n is asynchronous to clk. It clears the reset synchronizer and, through it, the
# ready outputs at once, so its paths get a bound of one period instead of a budget,
# and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Compute reset, under the bound above. It comes from no register of the clock tree,
# so it is taken at the clock pin's edge, as the bound does.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# Activation and weight streams
set_input_delay {*}$outside -max 520 [get_ports {act_* wgt_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {act_* wgt_*} -filter "direction == input"]
set_output_delay {*}$outside -max 520 [get_ports {act_* wgt_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {act_* wgt_*} -filter "direction == output"]

# Result stream
set_input_delay {*}$outside -max 425 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set_output_delay {*}$outside -max 425 [get_ports res_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports res_* -filter "direction == output"]

# Wave command
set_input_delay {*}$outside -max 375 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$outside -max 375 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Scan ports carry no functional data in this mode. They get a tenth of the period
# outside, so that the chain ends stay short without holding up the layout.
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend scan_in_clk [get_ports "scan_in\[$chain\]"]
    lappend scan_out_clk [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 94 $scan_in_clk
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max 94 $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk

# APB, against its own clock
set outside [at_mean_arrival pclk]
set apb_in [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside -max 5000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 5000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# The APB reset is released by the bus's own pclk logic, so it is timed as a bus input.
# It gets less than the bus budget because its clear also reaches pready within the
# same period.
set_input_delay {*}$outside -max 4000 [get_ports presetn]
set_input_delay {*}$outside -min 0 [get_ports presetn]

# Scan ports of the pclk chain, as those of the clk chains
set_input_delay {*}$outside -max 94 [get_ports {scan_in[18]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$outside -max 94 [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[18]}]
