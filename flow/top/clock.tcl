# The clock insertion that a hardened block's timing view carries from its clock
# pin to its flops, at the smallest input slew of the table, or 0 for none.
proc view_clock_insertion {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;.*?values\("([0-9.]+)[,"]} $text -> insertion]} {
        return 0.0
    }
    return $insertion
}

# The clock pins of the SRAMs' clock gates, taken off their net while the tree is
# built. The tree builder would otherwise put them on the tiles' macro tree, which
# is clocked a tile's insertion ahead of the flops. Each SRAM's clock pin stays on
# its gate's output.
proc detach_sram_clocks {} {
    global sram_masters
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        set driver [net_driver [[$inst findITerm clk] getNet]]
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "the clock of [$inst getName] comes through no clock gate"
        }
        set pin [[$driver getInst] findITerm CLK]
        lappend pins [list $pin [[$pin getNet] getName] [$inst findITerm clk]]
        $pin disconnect
    }
    return $pins
}

# Each SRAM clock gate moves to its SRAM's clock pin and is fed from the net ahead
# of the leaf buffer of the register tree nearest to that pin, so that the SRAM is
# clocked with the flops in front of its pins. The gate takes a leaf buffer's
# place, with about a leaf buffer's delay at both corners. A gate that matches a pattern of leads is fed
# that many levels further up the tree, and so is clocked that many buffer stages
# early. Only the buffers under the root's own clock net are followed: a leaf
# behind a clock gate would stop the SRAM's clock.
proc attach_sram_clocks {pins leads} {
    set block [ord::get_db_block]
    set root [$block findNet [lindex $pins 0 1]]
    set nets [list $root]
    set parents [dict create]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set flops 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[regexp {^BUF} [$master getName]] && [[$term getMTerm] getName] eq "A"} {
                set child [[[$term getInst] findITerm Y] getNet]
                dict set parents [$child getName] $net
                lappend nets $child
            } elseif {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
                incr flops
            }
        }
        if {$flops > 0 && $net ne $root} {
            lappend leaves [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $pins {
        lassign $entry pin root_name sram_pin
        lassign [$sram_pin getAvgXY] found x y
        set nearest ""
        set best 1e30
        foreach leaf $leaves {
            lassign $leaf buffer leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $buffer
            }
        }
        if {$nearest eq ""} {
            error "no leaf of the $root_name tree for [[$pin getInst] getName]"
        }
        set name [[$pin getInst] getName]
        set levels 0
        foreach {pattern lead} $leads {
            if {[string match $pattern $name]} {
                set levels $lead
            }
        }
        set feed [[$nearest findITerm A] getNet]
        for {set level 0} {$level < $levels} {incr level} {
            if {![dict exists $parents [$feed getName]]} {
                error "the $root_name tree is too shallow to clock $name $levels stages early"
            }
            set feed [dict get $parents [$feed getName]]
        }
        $pin connect $feed
        [$pin getInst] setLocation $x $y
        puts [format "clock: %s fed beside a leaf buffer %.1f um from it, [[$nearest getMaster] getName], %d stages early" \
            $name [expr {$best / $dbu}] $levels]
    }
}

# The clock arrival at one corner, late and the mean of early and late, at the
# flops of the clock, the SRAM clock pins and the tile clock pins. A tile's flops
# come the insertion of its view after its pin. Clock gates are no sinks.
proc report_clock_arrivals {file clock corner tile_insertion} {
    global sram_masters
    set head "([get_name [get_clocks $clock]] ^) r "
    set arrivals [dict create flops {} sram {} tile {} tile_flops {}]
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne "smu_tile" && $master ni $sram_masters && ![string match ICG* $master]} {
            lappend pins flops $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "smu_tile"} {
            lappend pins tile [get_pins [$inst getName]/clk]
        } elseif {$master in $sram_masters} {
            lappend pins sram [get_pins [$inst getName]/clk]
        }
    }
    foreach {kind pin} $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        dict lappend arrivals $kind [list $late [expr {($early + $late) / 2}]]
        if {$kind eq "tile"} {
            dict lappend arrivals tile_flops [list [expr {$late + $tile_insertion}] [expr {($early + $late) / 2 + $tile_insertion}]]
        }
    }
    set channel [open $file w]
    dict for {kind values} $arrivals {
        if {[llength $values] == 0} {
            error "no $kind on $clock"
        }
        foreach name {late nominal} index {0 1} {
            set times [lmap value $values {lindex $value $index}]
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            set line [format "clock_arrival_%s_%s_%s_ps min %.1f max %.1f mean %.1f skew %.1f pins %d" \
                $kind $name $corner $least $most [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [expr {$most - $least}] [llength $times]]
            puts $channel $line
            puts "figure: $line"
        }
    }
    close $channel
}
