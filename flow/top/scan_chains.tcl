# The port that clocks a cell, traced back through clock gates, buffers and inverters,
# or "" for a clock that starts elsewhere.
proc clock_source {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set term [$cell findITerm CLK]
        if {$term eq "NULL"} {
            set term [$cell findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc chain_port {block name chain} {
    set port [$block findBTerm "$name\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port $name\[$chain\]"
    }
    return $port
}

# A fresh net for a scan output. The constant that the RTL ties it to loses its load,
# and a buffer left driving nothing is removed.
proc free_scan_output {block chain} {
    set port [chain_port $block scan_out $chain]
    set old [$port getNet]
    $port disconnect
    set net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set driver [lindex [$old getITerms] 0]
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
    }
    return $net
}

proc port_net {block name chain} {
    set port [chain_port $block $name $chain]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$name\[$chain\]"]
        $port connect $net
    }
    return $net
}

# Drives a scan output from a chain's last net through a buffer beside the port
proc close_chain {block chain last} {
    set out_net [free_scan_output $block $chain]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $last
    [$buffer findITerm Y] connect $out_net
}

# The nets that carry a port's signal uninverted, through the buffers and the inverter
# pairs that placement put on it
proc buffered_nets {net} {
    set reached [dict create $net 0]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set parity [dict get $reached $current]
        foreach term [$current getITerms] {
            set cell [$term getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName] -> kind]} {
                continue
            }
            set step [string match *INV $kind]
            foreach other {A Y} {
                set next [[$cell findITerm $other] getNet]
                if {$next ne "NULL" && ![dict exists $reached $next]} {
                    dict set reached $next [expr {$parity ^ $step}]
                    lappend queue $next
                }
            }
        }
    }
    set nets {}
    dict for {found parity} $reached {
        if {!$parity} {
            lappend nets $found
        }
    }
    return $nets
}

# The RTL wires chain c of tile t straight to scan_in[2t+c] and scan_out[2t+c]
proc check_tile_chains {tile_chains} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        set tile [$block findInst "u_tile_[expr {$chain / 2}]"]
        set pin [expr {$chain % 2}]
        foreach name {scan_in scan_out} {
            set net [[chain_port $block $name $chain] getNet]
            if {$net eq "NULL" || [[$tile findITerm "$name\[$pin\]"] getNet] ni [buffered_nets $net]} {
                error "[$tile getName] $name\[$pin\] is not on port $name\[$chain\]"
            }
        }
    }
}

# The top's own scan flops of one clock, in snake order over horizontal bands, cut
# into chains of nearly equal length. A chain never ends on the first stage of a
# synchronizer, because its scan output would then carry a crossing.
proc stitch_flop_chains {clock first count band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [clock_source $inst] ne $clock} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    set total [llength $flops]
    if {$total < $count} {
        error "$total scan flops on $clock for $count chains"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set tail [lindex $members end 2]
        if {[string match *stage_1* [$tail getName]]} {
            set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
        }
        set previous [port_net $block scan_in [expr {$first + $chain}]]
        foreach entry $members {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }
        close_chain $block [expr {$first + $chain}] $previous
        puts "scan: chain [expr {$first + $chain}] on $clock, [llength $members] flops"
    }
    return $total
}

# Tie cells left without a load once the scan outputs are freed
proc remove_idle_ties {} {
    set block [ord::get_db_block]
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
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
