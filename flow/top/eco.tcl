source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set results $::env(RESULTS_DIR)

# CORNERS
read_corner_views
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/smu_top_flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing $platform_dir/rcx_patterns.rules

# SLEW MISSES
# The design repair runs on placement estimates, and a net whose routed wire came
# out longer can miss the slew limit by a few ps. Its driver is sized up to the
# next drive of its family, which needs no new buffer. A miss without a larger
# drive stops the stage.
proc slew_drivers {} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -of_objects [get_ports $name]]
        } elseif {[get_property $pin direction] ne "output"} {
            set net [get_nets -of_objects $pin]
        }
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        if {$pin eq ""} {
            error "eco: $name misses the slew limit on a net that no cell drives"
        }
        set driver [get_full_name $pin]
        if {$driver ni $drivers} {
            lappend drivers $driver
        }
    }
    return $drivers
}

# A delay cell has one weak drive. It gives way to the smallest buffer, and the
# hold repair below puts delay back where a hold check needs it.
proc larger_drive {master} {
    global dont_use_cells
    if {[regexp {^HB[0-9]xp67(_ASAP7_75t_\w+)$} $master -> flavour]} {
        return BUFx2$flavour
    }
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

# ONE ROUND
# Slew misses, then setup and hold on extracted wires, then the router draws the
# wires of every cell that is new, resized or moved, and the wires are extracted
# again. The new cells' wires are estimates until then, so a second round mends
# what the first one's wiring moved.
proc eco_round {round} {
    global results signal_layers platform_dir eco_setup_margin eco_hold_margin hold_setup_kept eco_block_buffer
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    set drivers [slew_drivers]
    set sized {}
    foreach driver $drivers {
        set inst [get_full_name [get_cells -of_objects [get_pins $driver]]]
        set master [get_property [get_cells $inst] ref_name]

        # A hardened block's output cannot be sized, so its net gets a buffer beside
        # the pin, which then drives the wire.
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            set term [[$block findInst $inst] findITerm [string range $driver [expr {[string last / $driver] + 1}] end]]
            lassign [$term getAvgXY] found x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $eco_block_buffer -net [get_nets -of_objects [get_pins $driver]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_block -net_name eco_block
            puts "eco: $driver of $master buffered"
            continue
        }
        if {$inst in $sized} {
            continue
        }
        set larger [larger_drive $master]
        if {$larger eq ""} {
            error "eco: no larger drive than $master for $inst"
        }
        replace_cell $inst $larger
        lappend sized $inst
        puts "eco: $inst $master to $larger"
    }
    puts "eco: round $round, [llength $drivers] drivers over the slew limit"
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
    repair_hold $eco_hold_margin $hold_setup_kept

    detailed_placement
    check_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend touched $inst
        }
    }
    set cleared 0
    foreach inst $touched {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "eco: round $round, [llength $touched] cells new, sized or moved, wires of $cleared nets cleared"
    global_route -end_incremental
    route_details $results/5_1_eco.drc.rpt $signal_layers

    # The database is written before the extraction, which drops the router's
    # patches.
    write_db $results/5_1_eco.odb
    extract_for_timing $platform_dir/rcx_patterns.rules
}

proc worst_slack {kind} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]])}]
    }
    return $worst
}

# ROUNDS
eco_round 1
if {[llength [slew_drivers]] > 0 || [worst_slack min] < $eco_hold_margin - 2 || [worst_slack max] < $eco_setup_margin - 5} {
    eco_round 2
}

# ROUTED CHECKS
set left [llength [slew_drivers]]
puts "eco: $left drivers over the slew limit after the ECO"
if {$left > 0} {
    error "eco: slew misses remain"
}
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco: setup slack %.1f ps and hold slack %.1f ps at %s after the ECO" $setup $hold [$scene name]]
    if {$hold < 0} {
        error "eco: hold misses remain at [$scene name]"
    }
}
