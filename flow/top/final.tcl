source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/clock.tcl
source flow/top/checks.tcl
set results $::env(RESULTS_DIR)

# CORNERS
read_corner_views
read_db $results/5_1_eco.odb
set ::clock_tree_built 1
read_sdc constraints/smu_top_flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
# Plain fillers of both flavours close every row. The decap cells stay out,
# because cells added after routing can break the spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
check_port_buffers
drt::check_drc -output_file $results/final.drc.rpt
set markers [count_route_markers $results/final.drc.rpt]
if {$markers > 0} {
    error "$markers routing violations after the fill, see $results/final.drc.rpt"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc -no_timestamp $results/final.sdc

# PARASITICS
# The platform gives M8 and M9 no resistance, which the grid's own analysis
# needs. Signal nets stay at M7 and below.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results/final.spef
}

# REPORTS
report_figures $results/final.figures.txt
report_corner_slacks $results/final.figures.txt
foreach corner {ss ff} liberty [list $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)] {
    report_clock_arrivals $results/final.clock_$corner.txt clk $corner [view_clock_insertion $liberty]
}
report_clock_skew > $results/final.skew.txt
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/final.paths.txt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 >> $results/final.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final.limits.txt
