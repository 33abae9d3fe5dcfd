source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/checks.tcl
set results $::env(RESULTS_DIR)

# CORNERS
read_corner_views
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/smu_top_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing $platform_dir/rcx_patterns.rules

# SLEW MISSES
# The design repair runs on placement estimates, and a net whose routed wire came
# out longer can miss the slew limit by a few ps. Its driver is sized up to the
# next drive of its family, which needs no new buffer. A miss without a larger
# drive stops the stage. The test inputs are released from case analysis, since
# the slew limit holds on their nets too, in every mode.
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable violators {report_check_types -max_slew -violators}
set drivers {}
foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
        continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst ni $drivers} {
        lappend drivers $inst
    }
}

proc larger_drive {master} {
    global dont_use_cells
    if {![regexp {^(.+x)(\d+)[a-z]*(_ASAP7_75t_\w+)$} $master -> family drive flavour]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells */${family}*${flavour}] {
        set name [get_name $cell]
        if {![regexp "^${family}(\\d+)\[a-z\]*${flavour}\$" $name -> size] || $size <= $drive} {
            continue
        }
        set kept_out 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set kept_out 1
            }
        }
        if {!$kept_out && ($best eq "" || $size < [lindex $best 0])} {
            set best [list $size $name]
        }
    }
    return [lindex $best 1]
}

# Cells that the legalizer moves, and the sized ones, lose their wires, which the
# router then draws anew.
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
foreach inst $drivers {
    set master [get_property [get_cells $inst] ref_name]
    set larger [larger_drive $master]
    if {$larger eq ""} {
        error "eco: no larger drive than $master for $inst"
    }
    replace_cell $inst $larger
    puts "eco: $inst $master to $larger"
}
puts "eco: [llength $drivers] drivers sized up"
detailed_placement
check_placement
set touched $drivers
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        lappend touched $name
    }
}
set cleared 0
foreach name [lsort -unique $touched] {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "eco: [llength [lsort -unique $touched]] cells sized or moved, wires of $cleared nets cleared"
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/5_1_eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers [count_route_markers $results/5_1_eco.drc.rpt]
if {$markers > 0} {
    error "$markers routing violations remain, see $results/5_1_eco.drc.rpt"
}
write_db $results/5_1_eco.odb

# ROUTED SLEW
extract_for_timing $platform_dir/rcx_patterns.rules
with_output_to_variable violators {report_check_types -max_slew -violators}
set left [regexp -all -line {\(VIOLATED\)$} $violators]
puts "eco: $left pins over the slew limit after the ECO"
if {$left > 0} {
    error "eco: slew misses remain:\n$violators"
}
