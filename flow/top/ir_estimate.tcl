source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set results $::env(RESULTS_DIR)
set figures_file $results/2_2_ir_estimate.txt
file delete $figures_file

read_slow_views
read_db $results/2_2_grid.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# LAYER RESISTANCE
# The kit's technology leaves the sheet resistance at zero. We take the platform's
# wire resistance (kohm/um) at each layer's minimum width, with the settings' values
# for M8 and M9. Vias are in ohms a cut.
set wire_resistance [list M1 7.04175e-2 M2 4.62311e-2 M3 3.63251e-2 M4 2.03083e-2 M5 1.93005e-2 \
    M6 1.18619e-2 M7 1.25311e-2 M8 $m8_resistance M9 $m9_resistance]
foreach {name resistance} $wire_resistance {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1000.0 * $resistance * [$layer getWidth] / $dbu}]
}
foreach {name resistance} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $name] setResistance $resistance
}

# LOADS
# The tiles draw the power of the tile's sign-off run and the SRAMs the figures of
# the specification. The rest of the whole macro's sign-off power is the spine's
# logic, spread evenly over the rows.
set macro_power 148.7e-3
set tile_power 9.68e-3
set sram_power [dict create fakeram_256x128 4.0e-3 fakeram_256x64 2.5e-3]

set row_power $macro_power
set carriers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "smu_tile"} {
        set power $tile_power
    } elseif {[dict exists $sram_power $master]} {
        set power [dict get $sram_power $master]
    } elseif {[$inst isPlaced]} {
        lappend carriers $inst
        continue
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set row_power [expr {$row_power - $power}]
}

# The logic is not placed at this stage, so each row's share goes to the tap cells
# inside it. A load lumped at a row's end mostly measures the rails out to it, so
# the end cells carry the share only in a row too short for a tap.
set rows_at [dict create]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set inner [dict create]
set ends [dict create]
foreach inst $carriers {
    set box [$inst getBBox]
    set home ""
    if {[dict exists $rows_at [$box yMin]]} {
        foreach entry [dict get $rows_at [$box yMin]] {
            lassign $entry low high row
            if {[$box xMin] >= $low && [$box xMax] <= $high} {
                set home $row
                break
            }
        }
    }
    if {$home eq ""} {
        error "[$inst getName] stands on no row"
    }
    if {[$box xMin] > $low && [$box xMax] < $high} {
        dict lappend inner $home $inst
    } else {
        dict lappend ends $home $inst
    }
}

set density [expr {$row_power / $row_area}]
set loaded 0
foreach row [$block getRows] {
    if {[dict exists $inner $row]} {
        set members [dict get $inner $row]
    } elseif {[dict exists $ends $row]} {
        set members [dict get $ends $row]
    } else {
        error "row [$row getName] holds no tap or end cell to carry its power"
    }
    set box [$row getBBox]
    set share [expr {$density * double([$box dx]) * [$box dy] / $dbu / $dbu / [llength $members]}]
    foreach inst $members {
        set_pdnsim_inst_power -inst [$inst getName] -power $share
    }
    incr loaded [llength $members]
}
puts [format "ir estimate: %.1f mW in all, %.1f mW over %.0f um2 of rows on %d cells" \
    [expr {1000 * $macro_power}] [expr {1000 * $row_power}] $row_area $loaded]

# SUPPLY POINTS
# The grid stage writes where the bumps' pads join the M9 straps. The solver moves a
# point that misses every strap to the nearest node without a word, so each point
# must lie on an M9 strap of its net.
set points_file $results/2_2_supply_points.txt
if {![file exists $points_file]} {
    error "no supply points: $points_file is missing"
}
set points [dict create]
set channel [open $points_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[scan $line "%s %s %f %f %s" net layer x y extra] != 4 || $net ni {VDD VSS} || $layer ne "M9"} {
        error "$points_file:$number: not a supply point on M9: $line"
    }
    dict lappend points $net [list $x $y]
}
close $channel

foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        error "$points_file holds no supply point of $net"
    }
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach point [dict get $points $net] {
        set x [expr {round([lindex $point 0] * $dbu)}]
        set y [expr {round([lindex $point 1] * $dbu)}]
        set found 0
        foreach strap $straps {
            lassign $strap left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "supply point $net $point lies on no M9 strap of $net"
        }
    }
}

# DROP
# The loads are typical-corner powers, so the grid is fed at the nominal 0.7 V.
set supply_voltage 0.7
set figures {}
foreach net {VDD VSS} voltage [list $supply_voltage 0.0] {
    set sources $results/2_2_ir_estimate.$net.vsrc
    set channel [open $sources w]
    foreach point [dict get $points $net] {
        puts $channel [format "%.3f, %.3f, %.3f, %.2f" {*}$point $top_strap_width $voltage]
    }
    close $channel

    set voltages $results/2_2_ir_estimate.$net.csv
    file delete $voltages
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    if {![file exists $voltages]} {
        error "the solver wrote no voltages of $net"
    }
    set worst ""
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "$voltages: not a node voltage: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply_voltage - [lindex $fields 5] : [lindex $fields 5]}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
    }
    close $channel
    if {$worst eq ""} {
        error "the solver reported no voltage on $net"
    }
    lappend figures ir_estimate_[string tolower $net]_mv [format %.2f [expr {1000 * $worst}]] \
        ir_estimate_[string tolower $net]_pct [format %.2f [expr {100 * $worst / $supply_voltage}]]
}

# FIGURES
set channel [open $figures_file w]
foreach {name value} $figures {
    puts $channel "$name $value"
    puts "figure: $name $value"
}
close $channel
