# Figures of a placed or routed level, one "name value" line each, to a file and
# to the log. Taps count toward utilization but not as cells.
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
        if {[$master getType] eq "CORE_WELLTAP"} {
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
