source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/tile/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_1_global.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc constraints/smu_tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement
check_constraints $results/3_place.gaps.txt
check_supplies {VDD VSS}

# REPORTS
estimate_parasitics -placement
report_figures $results/3_place.figures.txt
report_instance_areas $results/3_place.figures.txt {u_wrf. u_acc. g_lane}
report_instance_slacks $results/3_place.figures.txt [concat \
    [instance_prefixes {^(u_wrf\.\S*u_read[^.]*)\.}] \
    [instance_prefixes {^(u_acc\.\S*u_port[^.]*)\.}]]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/3_place.paths.txt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
