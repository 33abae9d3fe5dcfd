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
