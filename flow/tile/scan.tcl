source flow/common/platform.tcl
source flow/common/scan.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_2_grid.odb

# SCAN FLOPS
puts "scan: [swap_scan_flops] flops swapped for their scan twins"

write_db $results/2_3_scan.odb
