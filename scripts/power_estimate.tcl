source flow/common/platform.tcl
set results $::env(RESULTS_DIR)
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set level [expr {[string match *smu_top* $results] ? "top" : "tile"}]

# TYPICAL VIEWS
foreach lib $typical_libs {
    read_liberty $lib
}
if {$level eq "top"} {
    source flow/top/views.tcl
    foreach sram $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$sram.lib
    }
    read_liberty $::env(TILE_LIB_TYPICAL)
}
read_db $results/$stage.odb
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc constraints/smu_${level}_func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# The last sign-off run's activity, which sets itself on the pins it names. Pins
# that the stage added or renamed since then take the activity that the timer
# propagates.
if {![file readable $activity]} {
    error "no activity file $activity"
}
# The file sets each pin by rate a second and duty; the timer takes transitions
# a clock period.
set period [expr {[get_property [lindex [all_clocks] 0] period] * 1e-12}]
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin rate duty} {
    set_power_activity -pins $pin -activity [expr {$rate * $::period}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -activity [expr {$rate * $::period}] -duty $duty
}
source $activity
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
        incr annotated
    }
}
if {$annotated < 0.8 * $pins} {
    error "only $annotated of $pins pins take the workload's activity"
}

# POWER
set channel [open $results/$stage.power.txt w]
with_output_to_variable text {report_power -digits 4}
puts $channel $text
puts $channel [format "annotated %d of %d pins" $annotated $pins]
close $channel
puts $text
puts [format "power: %s annotated %d of %d pins" $stage $annotated $pins]
