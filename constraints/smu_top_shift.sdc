# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Scan shift holds the scan enable and the test mode high, so both resets bypass their
# synchronizers and act as data inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/smu_top_common.sdc

# PORT BUDGETS
# Every port gets half the shift period, against the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set clk_in [get_ports {act_* wgt_* res_* cmd_* rst_n scan_en test_mode} -filter "direction == input"]
set clk_out [get_ports {act_* wgt_* res_* cmd_*} -filter "direction == output"]
for {set chain 0} {$chain < 18} {incr chain} {
    lappend clk_in [get_ports "scan_in\[$chain\]"]
    lappend clk_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 5000 $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max 5000 $clk_out
set_output_delay {*}$outside -min 0 $clk_out

set outside [at_mean_arrival pclk]
set pclk_in [get_ports {paddr* psel penable pwrite pwdata* presetn scan_in[18]}]
set pclk_out [get_ports {prdata* pready pslverr scan_out[18]}]
set_input_delay {*}$outside -max 5000 $pclk_in
set_input_delay {*}$outside -min 0 $pclk_in
set_output_delay {*}$outside -max 5000 $pclk_out
set_output_delay {*}$outside -min 0 $pclk_out

# RESETS
# The synchronizer bypass puts each reset straight in front of the ready outputs that
# it clears. Both resets stay inactive while the chains shift and those outputs are not
# observed then, so these pin to pin paths carry no shift cycle.
set_false_path -from [get_ports rst_n] -to [get_ports {act_tready wgt_tready cmd_ready res_tvalid}]
# rst_n stays high through the shift, so its release into the synchronizer's own
# clears is no shift event. Their removal check is left to functional mode, which
# drops it too because the second stage resolves a late release.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_rst_sync_clk.stage_1_n*/RESETN u_rst_sync_clk.stage_2_n*/RESETN}]
set_false_path -from [get_ports presetn] -to [get_ports pready]
