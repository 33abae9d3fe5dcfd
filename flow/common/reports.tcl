# Figures of a placed or routed level, one "name value" line each, to a file and
# to the log. Taps count toward utilization but not as cells, fillers not at all.
proc report_figures {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set cells 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }

    set figures [list \
        die_width_um [format %.3f [expr {double([$die dx]) / $dbu}]] \
        die_height_um [format %.3f [expr {double([$die dy]) / $dbu}]] \
        cells $cells \
        cell_area_um2 [format %.1f $cell_area] \
        utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area) / $core_area}]] \
        slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
        setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
    set channel [open $file w]
    foreach {name value} $figures {
        puts $channel "$name $value"
        puts "figure: $name $value"
    }
    close $channel
}

# The area of the cells under each instance path, and its share of all cells.
proc report_instance_areas {file prefixes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0.0
    set areas [dict create]
    foreach prefix $prefixes {
        dict set areas $prefix 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set total [expr {$total + $area}]
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                dict set areas $prefix [expr {[dict get $areas $prefix] + $area}]
            }
        }
    }
    set channel [open $file a]
    dict for {prefix area} $areas {
        set line [format "area %s %.1f um2 %.1f%%" $prefix $area [expr {100 * $area / $total}]]
        puts $channel $line
        puts "figure: $line"
    }
    close $channel
}

# The worst setup slack through the cells under each instance path.
proc report_instance_slacks {file prefixes} {
    set channel [open $file a]
    foreach prefix $prefixes {
        set pattern "[string map {[ \\[ ] \\]} $prefix].*"
        set worst 1e30
        foreach pin [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack < $worst} {
                set worst $slack
            }
        }
        set line [format "slack %s %.1f ps" $prefix $worst]
        puts $channel $line
        puts "figure: $line"
    }
    close $channel
}

# The distinct instance paths that the regular expression captures from cell names.
proc instance_prefixes {expression} {
    set prefixes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $expression [$inst getName] -> prefix] && $prefix ni $prefixes} {
            lappend prefixes $prefix
        }
    }
    return [lsort -dictionary $prefixes]
}

# The worst setup and hold slack and the setup TNS at each corner of the session.
proc report_corner_slacks {file} {
    set channel [open $file a]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set lines [list \
            [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
            [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
            [format "hold_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]]
        foreach line $lines {
            puts $channel $line
            puts "figure: $line"
        }
    }
    close $channel
}

# The clock arrival at the flops at one corner: the late arrival, derates included,
# and the mean of early and late, which is the arrival without derates. Clock gates
# are left out, since they are no sinks of the tree.
proc report_clock_insertion {file clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set late {}
    set nominal {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early latest] != 2} {
            error "no clock arrival could be read at [get_full_name $pin]"
        }
        lappend late $latest
        lappend nominal [expr {($early + $latest) / 2}]
    }
    set channel [open $file w]
    foreach {name values} [list late $late nominal $nominal] {
        set least [tcl::mathfunc::min {*}$values]
        set most [tcl::mathfunc::max {*}$values]
        set line [format "clock_insertion_%s_%s_ps min %.1f max %.1f mean %.1f skew %.1f flops %d" \
            $name $corner $least $most [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [expr {$most - $least}] [llength $values]]
        puts $channel $line
        puts "figure: $line"
    }
    close $channel
}
