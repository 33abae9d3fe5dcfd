source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_1_global.odb
read_slow_views
read_sdc constraints/smu_top_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS AND DESIGN REPAIR
# Repair rebuilt the logic behind some command inputs with their buffers in it,
# which left those ports without one. Every stage after this keeps them.
keep_port_buffers
buffer_ports
estimate_parasitics -placement
repair_design

# REPAIR
repair_timing -setup

# A second round after legalizing recovers what the moves of the first one cost.
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement
check_constraints $results/3_place.gaps.txt
check_supplies {VDD VSS}

# REPORTS
estimate_parasitics -placement
report_figures $results/3_place.figures.txt
report_instance_areas $results/3_place.figures.txt {u_sched. u_scan. u_feed_south. u_feed_north. u_act_wr. u_wgt_wr. u_loader. u_drain. u_res. u_cmd. u_csr. u_apb.}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/3_place.paths.txt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
