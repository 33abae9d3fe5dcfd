# PORT TIMING
# The clock arrival that the routed top's port budgets count from, at one corner,
# and what it makes of each input's budget at the pins. The functional constraints
# are read in a session of this corner alone, as the sign-off reads them, so the
# reference register is the one that they choose: the register nearest the mean
# arrival at the top's flops. An arrival here is the mean of the early and the late
# arrival, which is the arrival without derates.
source flow/common/platform.tcl
source flow/top/views.tcl
set results $::env(RESULTS_DIR)
set corner $::env(PORT_CORNER)
set output $results/port_timing_$corner.txt

set corner_views [dict create ss [list $slow_libs $::env(TILE_LIB_SLOW)] ff [list $fast_libs $::env(TILE_LIB_FAST)]]
if {![dict exists $corner_views $corner]} {
    error "port timing: unknown corner $corner, expected ss or ff"
}
lassign [dict get $corner_views $corner] libs tile_lib
foreach lib $libs {
    read_liberty $lib
}
foreach sram $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$sram.lib
}
read_liberty $tile_lib
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc constraints/smu_top_func.sdc
set_propagated_clock [all_clocks]

# The early and late arrival of a clock at a pin or port, relative to its edge.
proc clock_arrival {clock object} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $object]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "port timing: no arrival of $clock at [get_full_name $object]:\n$text"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

set lines {}
set references [dict create]
foreach clock {clk pclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "port timing: the constraints give $clock no reference register"
    }
    set pin [lindex $words [expr {$at + 1}]]
    lassign [clock_arrival $clock $pin] early late
    dict set references $clock [list $early $late [expr {($early + $late) / 2}]]
    lappend lines [format "reference %s %s arrival %.1f mean %.1f register %s" $corner $clock \
        [expr {($early + $late) / 2}] [mean_clock_arrival $clock] [get_full_name $pin]]
}

# Each timed input, by its budget outside: the latest input and the earliest change
# at the pin, against the clk pin's edge. Ports of one clock and budget are counted
# together under their name prefixes.
# The clock pins are no data inputs, and the compute reset is bounded from the clk
# pin's edge by a delay of its own, not by a budget.
set skipped {rst_n}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
set groups [dict create]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $skipped} {
        continue
    }
    set port_object [get_ports $port]
    set found {}
    foreach clock {clk pclk} {
        if {![catch {clock_arrival $clock $port_object} arrival]} {
            lappend found $clock $arrival
        }
    }
    if {[llength $found] == 0} {
        # Static pins and the compute reset, which has a bound of its own, have no budget.
        continue
    }
    if {[llength $found] != 2} {
        error "port timing: $port is timed against both clocks"
    }
    lassign $found clock arrival
    lassign [dict get $references $clock] reference_early reference_late reference
    set budget [expr {[lindex $arrival 1] - $reference_late}]
    set hold [expr {[lindex $arrival 0] - $reference_early}]
    set key [format "%s %.1f %.1f" $clock $budget $hold]
    regsub {\[\d+\]$} $port {} prefix
    regsub {_.*$} $prefix {_*} prefix
    dict update groups $key group {
        dict incr group $prefix
    }
}
if {[dict size $groups] == 0} {
    error "port timing: no input has a budget"
}
dict for {key group} $groups {
    lassign $key clock budget hold
    set reference [lindex [dict get $references $clock] 2]
    set ports [join [lmap {prefix count} $group {format "%s:%d" $prefix $count}] ,]
    lappend lines [format "inputs %s %s budget %.1f latest %.1f earliest %.1f ports %s" $corner $clock \
        $budget [expr {$reference + $budget}] [expr {$reference + $hold}] $ports]
}

set channel [open $output w]
foreach line $lines {
    puts $channel $line
    puts "figure: $line"
}
close $channel
