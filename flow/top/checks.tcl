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
