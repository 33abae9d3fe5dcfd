# As check_constraints, but an input port that drives nothing is no gap. Once the
# port delays refer to a register's clock pin, the timer counts such ports (the
# APB's unused address and data bits) as unconstrained ends.
proc check_top_constraints {report} {
    if {![catch {check_constraints $report}]} {
        return
    }
    set block [ord::get_db_block]
    set channel [open $report]
    set gaps {}
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
            continue
        }
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            continue
        }
        lappend gaps $name
    }
    close $channel
    if {[llength $gaps] > 0} {
        error "constraints leave gaps, see $report"
    }
    puts "check: ports that drive nothing are left out of $report"
}

# Ports whose net meets a cell other than a buffer
proc bare_ports {} {
    set bare {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach term [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
                lappend bare [$port getName]
                break
            }
        }
    }
    return $bare
}

proc check_port_buffers {} {
    set bare [bare_ports]
    if {[llength $bare] > 0} {
        error "ports without a buffer of their own: $bare"
    }
}
