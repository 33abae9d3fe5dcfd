# The scan twin of a flop master, or nothing for a cell that has none. The kit's
# scan flops have only an inverted output, like the flops they replace.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> edge size suffix]} {
        return ""
    }
    return [[ord::get_db] findMaster SDF${edge}x${size}_${suffix}]
}

# The area of a cell once it is swapped for its scan twin, in square microns.
proc scan_area {inst} {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Swaps every flop for its scan twin, with its scan enable on the scan_en port. The
# twin has more pins, so each flop is made anew under its own name and in its own
# group, which keeps the register names for the equivalence check. The scan input
# stays open until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
                dict set nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr count
    }
    global_connect
    return $count
}

# Every scan flop of the design.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Stitches the given scan flops into one chain for each port index, of nearly equal
# length, in snake order over bands of the core so that each link is short. Chain
# c runs from scan_in[c] to scan_out[c], whose tie to ground from the RTL goes.
proc stitch_scan_chains {ports flops band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]

    set order {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend order [list $row $key $inst]
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]
    set total [llength $order]
    set chains [llength $ports]

    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set index 0} {$index < $chains} {incr index} {
        set chain [lindex $ports $index]
        set first [expr {$index * $total / $chains}]
        set last [expr {($index + 1) * $total / $chains - 1}]

        set in_term [$block findBTerm "scan_in\[$chain\]"]
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_term connect $previous
        }
        foreach entry [lrange $order $first $last] {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }

        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach term [$out_net getITerms] {
            if {[$term isOutputSignal]} {
                odb::dbInst_destroy [$term getInst]
            }
        }
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect $out_net
    }

    # Tie cells that only fed the old scan outputs
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
    return $total
}

# The output pin that drives a net, or "" for a net that a port or nothing drives
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# The flop whose QN drives a net, through buffers and inverter pairs that repair
# put on the link, or "" for a port or other driver
proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {$inverted} {
                error "scan: [$inst getName] reaches a scan input inverted"
            }
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} $master kind]} {
            return ""
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc leaf_net_name {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan: [$inst getName] has no clock"
    }
    return [$net getName]
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# CHAINS IN CLOCK ORDER
# Chains stitched by location before the tree cross from one leaf of the tree to the
# next at random, and each such link is a hold path with the skew between two leaves
# on it, as the shift paths have no logic. Once the tree stands, each chain is
# stitched again through the same flops: leaf by leaf in the order the chain met
# them, and by nearest neighbour within a leaf. Chain lengths and inversions stay.
# Each chain keeps its first and last flop, because repair may have hung
# functional loads on the buffer from the last flop to the scan output.
proc stitch_chains_by_leaf {} {
    set block [ord::get_db_block]
    set next [dict create]
    set heads {}
    set flops 0
    foreach inst [scan_flops] {
        incr flops
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            error "scan: [$inst getName] is on no chain"
        }
        set source [scan_source $net]
        if {$source eq ""} {
            lappend heads $inst
        } elseif {[dict exists $next $source]} {
            error "scan: [$source getName] feeds two scan inputs"
        } else {
            dict set next $source $inst
        }
    }

    # Chain ends, traced back from the scan outputs. Repair may have replaced the
    # buffer that the stitching put in front of a scan output.
    set tails {}
    foreach port [$block getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend tails [scan_source [$port getNet]]
        }
    }

    set visited 0
    set before 0
    set after 0
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        set tail [lindex $chain end]
        if {$tail ni $tails} {
            error "scan: the chain from [$head getName] reaches no scan output"
        }
        incr visited [llength $chain]

        # Leaves in the order of the chain's first visit
        set leaves {}
        set members [dict create]
        foreach inst [lrange $chain 0 end-1] {
            set leaf [leaf_net_name $inst]
            if {![dict exists $members $leaf]} {
                lappend leaves $leaf
            }
            dict lappend members $leaf $inst
        }
        set order {}
        set previous $head
        foreach leaf $leaves {
            set left [dict get $members $leaf]
            while {[llength $left]} {
                set best 0
                set best_distance [distance $previous [lindex $left 0]]
                for {set index 1} {$index < [llength $left]} {incr index} {
                    set gap [distance $previous [lindex $left $index]]
                    if {$gap < $best_distance} {
                        set best $index
                        set best_distance $gap
                    }
                }
                set previous [lindex $left $best]
                lappend order $previous
                set left [lreplace $left $best $best]
            }
        }
        lappend order $tail

        foreach list [list $chain $order] name {before after} {
            for {set index 1} {$index < [llength $list]} {incr index} {
                if {[leaf_net_name [lindex $list $index]] eq [leaf_net_name [lindex $list [expr {$index - 1}]]]} {
                    incr $name
                }
            }
        }

        # Rewiring
        set head_net [[$head findITerm SI] getNet]
        foreach inst $chain {
            [$inst findITerm SI] disconnect
        }
        set source $head_net
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }
    }
    if {$visited != $flops} {
        error "scan: $visited of $flops scan flops lie on chains from a scan input"
    }

    # Buffers and inverters left without a load
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set found 1
            }
        }
    }
    puts "scan: $flops flops restitched, links within a leaf $before before and $after after, $removed idle buffers and inverters removed"
    return $after
}
