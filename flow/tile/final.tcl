source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/tile/settings.tcl
set results $::env(RESULTS_DIR)

# CORNERS
define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/smu_tile_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
# Plain fillers of both flavours close every row. The decap cells stay out,
# because cells added after routing can break the spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
drt::check_drc -output_file $results/final.drc.rpt
set markers [count_route_markers $results/final.drc.rpt]
if {$markers > 0} {
    error "$markers routing violations after the fill, see $results/final.drc.rpt"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc -no_timestamp $results/final.sdc

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_figures $results/final.figures.txt
report_corner_slacks $results/final.figures.txt
report_instance_areas $results/final.figures.txt {u_wrf. u_acc. g_lane}
report_instance_slacks $results/final.figures.txt [concat \
    [instance_prefixes {^(u_wrf\.\S*u_read[^.]*)\.}] \
    [instance_prefixes {^(u_acc\.\S*u_port[^.]*)\.}]]
report_clock_insertion $results/final.insertion.txt clk ss
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/final.paths.txt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 >> $results/final.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final.limits.txt
