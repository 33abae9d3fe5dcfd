# The layout stages read functional mode with the scan enable and the test mode
# released. Placement and repair then buffer both nets as they buffer any other,
# and the shift paths get their hold repair. Sign-off times each mode on its own,
# with both held.
source constraints/smu_top_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# TEST INPUTS
# A tenth of the period outside, as the scan ports get, which is far stricter
# than the half of the shift period that they have in shift mode.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 94 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# test_mode is set before the clocks start and held for the whole test, as the
# integration notes require, so no edge of it is ever captured. Its paths through
# the reset bypass to the ready outputs and into the APB side are left untimed.
set_false_path -from [get_ports test_mode]
