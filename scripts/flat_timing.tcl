source scripts/flat_session.tcl

# CLOCK GATES IN SHIFT
# OpenSTA passes no clock edge through a clock gate whose test enable is held high,
# which leaves every gated register untimed in shift mode. There the scan enable is
# held at the scan flops' own enable pins instead, and the clock gates' test enables
# stay free, so that the clock passes them as it does with the enable high.
if {$mode eq "shift"} {
    set flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
        -filter "lib_pin_name == SE"]
    set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
        -filter "lib_pin_name == SE"]
    if {[llength $flop_enables] == 0 || [llength $gate_enables] == 0} {
        error "shift mode: [llength $flop_enables] scan flop and [llength $gate_enables] clock gate enables found"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $flop_enables
    puts "flat: scan enable held at [llength $flop_enables] scan flops, [llength $gate_enables] clock gates left free"
}

source scripts/worst_slack.tcl

# WHOLE MACRO
puts "flat: constraints read at [clock format [clock seconds] -format %T]"
set tag ${corner}_${mode}
set figures [list \
    setup_wns_${tag}_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    setup_tns_${tag}_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns_${tag}_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "flat: whole macro done at [clock format [clock seconds] -format %T]"

# ACROSS THE TILE EDGES
# Paths into and out of the tiles pass their pins. Inside, the worst endpoint slack
# of the tiles' registers is taken, which also holds the paths from the top.
set tile_inputs [get_pins -filter "direction == input" u_tile_*/*]
set tile_outputs [get_pins -filter "direction == output" u_tile_*/*]
set tile_endpoints {}
foreach pin [all_registers -data_pins] {
    if {[string match u_tile_*/* [get_full_name $pin]]} {
        lappend tile_endpoints $pin
    }
}
foreach check {setup hold} delay {max min} {
    set inside 1e30
    foreach pin $tile_endpoints {
        set inside [expr {min($inside, [get_property $pin slack_$delay])}]
    }
    lappend figures \
        into_tiles_${check}_wns_${tag}_ps [worst_slack -path_delay $delay -through $tile_inputs] \
        out_of_tiles_${check}_wns_${tag}_ps [worst_slack -path_delay $delay -through $tile_outputs] \
        tile_registers_${check}_wns_${tag}_ps $inside
    puts "flat: $check across the tile edges done at [clock format [clock seconds] -format %T]"
}

# WORST PATHS
set paths $output/flat_timing_$tag.paths.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
foreach pins [list $tile_inputs $tile_outputs] {
    foreach delay {max min} {
        report_checks -path_delay $delay -through $pins -group_path_count 3 -digits 1 >> $paths
    }
}

# FIGURES
set channel [open $output/flat_timing_$tag.txt w]
set failures {}
foreach {name value} $figures {
    set line [expr {$value eq "none" ? "$name none" : [format "%s %.1f" $name $value]}]
    puts $channel $line
    puts "figure: $line"
    if {$value eq "none"} {
        lappend failures "$name (no path)"
    } elseif {$value < 0} {
        lappend failures $name
    }
}
close $channel
if {[llength $failures] > 0} {
    puts stderr "flat timing: negative slack or no path in [join $failures {, }], see $paths"
    exit 1
}
