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
read_db $results/3_place.odb
read_sdc constraints/smu_top_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# TILE INSERTION
# The tree builder balances each tile clock pin by the insertion in the tile's
# timing view, so that the spine's flops meet the tile flops. The placed tile's
# view carries none, and a tree built on it clocks the tiles a whole tile tree late.
set tile_insertion_ss [view_clock_insertion $::env(TILE_LIB_SLOW)]
set tile_insertion_ff [view_clock_insertion $::env(TILE_LIB_FAST)]
puts "clock: tile insertion $tile_insertion_ss ps at ss, $tile_insertion_ff ps at ff"
if {$tile_insertion_ss < $tile_insertion_least} {
    error "the tile's timing view carries no clock insertion"
}

# CLOCK TREE
# The platform's clock wire estimate is nearly three times the resistance of M5.
set sram_clock_pins [detach_sram_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
attach_sram_clocks $sram_clock_pins
set_propagated_clock [all_clocks]
report_cts -out_file $results/4_cts.tree.txt

# PORT BUDGETS AFTER THE TREE
# The constraints are read again so that the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/smu_top_func.sdc
set_propagated_clock [all_clocks]

# TEST MODE INPUT
# The design repair leaves the net of an input under case analysis as it is, and
# test_mode runs from the south edge to every tile, too far for one stage on the
# lower layers. Each load gets a chain of buffers back to the port, one a step,
# along the spine first, where the rows are.
proc buffer_chain {pin x y port_x port_y} {
    global test_mode_buffer test_mode_step
    while {abs($x - $port_x) + abs($y - $port_y) > $test_mode_step} {
        set inst [insert_buffer -buffer_cell $test_mode_buffer -load_pins [get_pins $pin] -location [list $x $y]]
        if {[catch {$inst getName} name]} {
            set name [get_full_name $inst]
        }
        set pin $name/A
        set move_x [expr {min($test_mode_step, abs($port_x - $x))}]
        set move_y [expr {min($test_mode_step - $move_x, abs($port_y - $y))}]
        set y [expr {$y + ($port_y > $y ? $move_y : -$move_y)}]
        set x [expr {$x + ($port_x > $x ? $move_x : -$move_x)}]
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm test_mode]
set port_x [expr {double([[$port getBBox] xCenter]) / $dbu}]
set port_y [expr {double([[$port getBBox] yCenter]) / $dbu}]
set loads {}
foreach term [[$port getNet] getITerms] {
    lassign [$term getAvgXY] found x y
    lappend loads [list "[[$term getInst] getName]/[[$term getMTerm] getName]" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach load $loads {
    buffer_chain {*}$load $port_x $port_y
}
insert_buffer -buffer_cell $test_mode_buffer -net [get_nets test_mode]

# SLEW MARGIN
# Routed, a branch of the scan enable came out 30% over the slew limit that its
# estimate had met. The design repair runs again, with a margin, and with the scan
# enable released from case analysis as in placement.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]

# The timing repairs below and in routing see the scan enable as a constant, and
# took its buffers out again or sized them down (a BUFx2 came to drive 58 pins).
# Its tree is held as built here.
set block [ord::get_db_block]
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set held_nets {}
set held_buffers {}
while {[llength $tree_nets] > 0} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    lappend held_nets [$net getName]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend held_buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                }
            }
        }
    }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_buffers]
puts "scan enable: [llength $held_buffers] buffers and [llength $held_nets] nets held"

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_top_constraints $results/4_cts.gaps.txt
check_supplies {VDD VSS}

# REPORTS
report_figures $results/4_cts.figures.txt
report_corner_slacks $results/4_cts.figures.txt
foreach corner {ss ff} insertion [list $tile_insertion_ss $tile_insertion_ff] {
    report_clock_arrivals $results/4_cts.clock_$corner.txt clk $corner $insertion
}
report_clock_skew > $results/4_cts.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_cts.limits.txt
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/4_cts.paths.txt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 >> $results/4_cts.paths.txt

write_db $results/4_cts.odb
