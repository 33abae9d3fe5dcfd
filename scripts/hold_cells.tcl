set results $::env(RESULTS_DIR)
read_db $results/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc passes {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc end_class {term} {
    set master [[$term getInst] getMaster]
    set name [$master getName]
    set pin [[$term getMTerm] getName]
    if {[string match fakeram* $name]} {
        if {[string match wd_in* $pin]} {
            return sram_data
        } elseif {[string match addr_in* $pin]} {
            return sram_address
        }
        return sram_enable
    }
    if {[$master isBlock]} {
        return tile_input
    }
    if {$pin eq "SI"} {
        return scan_link
    }
    return other
}

# ENDS OF EACH HOLD CELL
set counts [dict create]
set areas [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set classes {}
    set queue [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            lappend classes output_port
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            if {[passes [$term getInst]]} {
                lappend queue [[[$term getInst] findITerm Y] getNet]
            } else {
                lappend classes [end_class $term]
            }
        }
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 0} {
        error "hold cell [$inst getName] reaches no end"
    }
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $class
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
    dict incr masters [$master getName]
}

# REPORT
set total 0
set total_area 0.0
set channel [open $results/final.hold_cells.txt w]
foreach class {sram_data sram_address sram_enable tile_input scan_link output_port other mixed} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    incr total $count
    set total_area [expr {$total_area + $area}]
    puts $channel [format "hold_cells_%s %d area %.1f" $class $count $area]
    puts [format "figure: hold_cells_%s %d area %.1f" $class $count $area]
}
puts $channel [format "hold_cells_total %d area %.1f" $total $total_area]
puts [format "figure: hold_cells_total %d area %.1f" $total $total_area]
foreach master [lsort [dict keys $masters]] {
    puts $channel "hold_master $master [dict get $masters $master]"
}
close $channel
