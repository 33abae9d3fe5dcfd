# Stops the flow on a timing end that no constraint reaches, on a port without a
# budget and on a register without a clock, with the list in the given file.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -loops -generated_clocks > $report
    if {[file size $report] > 0} {
        error "constraints leave gaps, see $report"
    }
}

# Stops the flow on a cell whose supply pin is on no net, and on a supply net whose
# shapes do not all join. Before legal placement the cells are not yet on the rails,
# so only the grid itself is checked.
proc check_supplies {nets {legal 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are on no net"
    }
    foreach net $nets {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# The markers in a report of the router's checker, which writes the report even
# when it is clean, so a missing one stops the stage.
proc count_route_markers {report} {
    if {![file exists $report]} {
        error "the router's checker wrote no report $report"
    }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}

# Detailed routing on the signal layers, stopped by any marker that it leaves
proc route_details {report layers} {
    lassign [split $layers -] bottom top
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
    set markers [count_route_markers $report]
    if {$markers > 0} {
        error "$markers routing violations remain, see $report"
    }
}
