# Writes a routed top in which one scan link has lost its delay cells and its net
# is held against changes, so the ECO's hold repair cannot mend it. Run with
# BAD_IN set to a routed database and BAD_OUT to the database to write.
read_db $::env(BAD_IN)
set block [ord::get_db_block]

proc input_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

set written 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set source [[$inst findITerm A] getNet]
    set driver ""
    foreach term [$source getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set chain [list $inst]
    set scan_input ""
    set net [[$inst findITerm Y] getNet]
    while {[llength [input_loads $net]] == 1} {
        set load [lindex [input_loads $net] 0]
        if {[regexp {^hold[0-9]+$} [[$load getInst] getName]]} {
            lappend chain [$load getInst]
            set net [[[$load getInst] findITerm Y] getNet]
            continue
        }
        if {[[$load getMTerm] getName] eq "SI"} {
            set scan_input $load
        }
        break
    }
    if {$scan_input eq "" || [llength $chain] < 2} {
        continue
    }
    $scan_input disconnect
    foreach cell $chain {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    $scan_input connect $source
    $source setDoNotTouch 1
    puts "bad input: [[$scan_input getInst] getName]/SI on [$source getName] without its [llength $chain] delay cells, net held"
    write_db $::env(BAD_OUT)
    set written 1
    break
}
if {!$written} {
    error "no scan link with two delay cells or more"
}
