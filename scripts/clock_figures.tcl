source scripts/flat_session.tcl

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# SINKS
# Every register of either level and every SRAM clock pin. Clock gates are no sinks.
# The SRAMs' Liberty models make them registers too, so they are taken out of the
# registers and counted once, as SRAMs.
proc is_flop {cell} {
    set master [get_property $cell ref_name]
    expr {![string match ICG* $master] && ![string match fakeram_* $master]}
}
set registers {}
foreach cell [all_registers -cells] {
    if {[is_flop $cell]} {
        lappend registers $cell
    }
}
set srams [get_cells -filter "ref_name =~ fakeram_*" *]
if {[llength $srams] != 8} {
    error "[llength $srams] SRAMs found, expected 8"
}
set sinks {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![is_flop [$pin instance]]} {
        continue
    }
    lappend sinks [expr {[string match u_tile_*/* $name] ? "tile_flops" : "top_flops"}] $pin
}
foreach cell $srams {
    lappend sinks srams [get_pins [get_full_name $cell]/clk]
}

# ARRIVALS
# The late arrival with derates, read from report_arrival as the flow's own reports
# do. A sink without an arrival of either clock stops the run.
set arrivals [dict create]
set unclocked {}
foreach {kind pin} $sinks {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found 0
    foreach clock {clk pclk} {
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
            dict lappend arrivals [list $clock $kind] [expr {$late - $edge}]
            incr found
        }
    }
    if {$found != 1} {
        lappend unclocked "[get_full_name $pin] ($found clocks)"
    }
}
if {[llength $unclocked] > 0} {
    error "[llength $unclocked] sinks without exactly one clock: [lrange $unclocked 0 9]"
}

# FIGURES
set figures {}
foreach clock {clk pclk} {
    set all {}
    foreach kind {top_flops tile_flops srams} {
        if {![dict exists $arrivals [list $clock $kind]]} {
            continue
        }
        set times [dict get $arrivals [list $clock $kind]]
        lappend figures clock_${clock}_${kind}_sinks [llength $times] \
            clock_${clock}_${kind}_insertion_min_ps [tcl::mathfunc::min {*}$times] \
            clock_${clock}_${kind}_insertion_max_ps [tcl::mathfunc::max {*}$times]
        lappend all {*}$times
    }
    set least [tcl::mathfunc::min {*}$all]
    set most [tcl::mathfunc::max {*}$all]
    lappend figures clock_${clock}_sinks [llength $all] clock_${clock}_insertion_min_ps $least \
        clock_${clock}_insertion_max_ps $most clock_${clock}_skew_ps [expr {$most - $least}]
}
set channel [open $output/clock_figures.txt w]
foreach {name value} $figures {
    set line [expr {[string match *_sinks $name] ? "$name $value" : [format "%s %.1f" $name $value]}]
    puts $channel $line
    puts "figure: $line"
}
close $channel

# LIMITS
# pclk is reported only. Every register is clocked by clk or pclk, so the two
# clocks' sinks must add up to the registers and SRAMs of the netlist.
set expected [expr {[llength $registers] + [llength $srams]}]
set counted [expr {[dict get $figures clock_clk_sinks] + [dict get $figures clock_pclk_sinks]}]
set failures {}
if {$counted != $expected} {
    lappend failures "$counted sinks against $expected registers and SRAMs"
}
if {[dict get $figures clock_clk_insertion_max_ps] > $insertion_limit} {
    lappend failures [format "insertion %.1f ps above %s ps" [dict get $figures clock_clk_insertion_max_ps] $insertion_limit]
}
if {[dict get $figures clock_clk_skew_ps] > $skew_limit} {
    lappend failures [format "skew %.1f ps above %s ps" [dict get $figures clock_clk_skew_ps] $skew_limit]
}
if {[llength $failures] > 0} {
    puts stderr "clock figures: [join $failures {, }]"
    exit 1
}
