# INPUTS
set build $::env(REGFILE_BUILD)
set netlist $build/smu_tile/final.v
set spef $build/smu_tile/final.spef
set def $build/smu_tile/final.def
set table_file $::env(REGFILE_TABLE)
set power_table [expr {[info exists ::env(REGFILE_POWER)] ? $::env(REGFILE_POWER) : ""}]
foreach file [list $netlist $spef $def {*}$power_table constraints/smu_tile_func.sdc] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
set start [clock seconds]

# KIT VIEWS
source flow/common/platform.tcl
define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}

# PHYSICAL CELLS AND SITE
# Fillers and taps get empty modules, so that the link refuses any other cell
# without a Liberty view. The site height comes from the same LEF files.
file mkdir [file dirname $table_file]
set stub_file [file rootname $table_file]_cells_[pid].v
set stubs [open $stub_file w]
set site_heights [dict create]
foreach lef $cell_lefs {
    set channel [open $lef]
    set kind ""
    set block ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^(MACRO|SITE)\s+(\S+)} $line -> kind block]} {
            continue
        } elseif {[regexp {^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;} $line -> height] && $kind eq "SITE"} {
            dict set site_heights $block $height
        } elseif {[regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;} $line] && [llength [get_lib_cells -quiet */$block]] == 0} {
            puts $stubs "module $block ();\nendmodule"
        }
    }
    close $channel
}
close $stubs

# NETLIST
read_verilog $stub_file
read_verilog $netlist
link_design -no_black_boxes smu_tile
file delete $stub_file

# READ PORTS
set lanes [llength [get_ports iss_valid*]]
if {$lanes == 0} {
    error "no iss_valid ports, so the lane count is unknown"
}
set ports {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend ports wrf_read_$lane "u_wrf.g_read\[$lane\].u_read." u_wrf.
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend ports acc_port_$lane "u_acc.g_port\[$lane\].u_port." u_acc.
}

# CELLS BY INSTANCE PATH
set port_cells [dict create]
set file_cells [dict create u_wrf. {} u_acc. {}]
set renamed {}
set leaf_names [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    dict set leaf_names $name 1
    set file [string range $name 0 [string first . $name]]
    if {[dict exists $file_cells $file]} {
        if {[$cell liberty_cell] eq "NULL"} {
            error "$name has no Liberty view"
        }
        dict lappend file_cells $file $cell
    } elseif {$file eq "" && [$cell liberty_cell] ne "NULL"} {
        lappend renamed $cell
    }
    foreach {port prefix file} $ports {
        if {[string first $prefix $name] == 0} {
            dict lappend port_cells $port $cell
        }
    }
}
set missing {}
foreach {port prefix file} $ports {
    if {![dict exists $port_cells $port]} {
        lappend missing $prefix
    }
}
if {[llength $missing] > 0} {
    error "read port instances not found in $netlist: [join $missing {, }]"
}
puts "regfile: $lanes ports in each file found"

# SIGN-OFF POWER TABLE
# The per-instance table of the sign-off power run, at its own corner and with the
# testbench's activity. It must list exactly the cells of this netlist, since it
# comes from whichever layout the last sign-off run read.
set signoff_power [dict create]
if {$power_table ne ""} {
    set channel [open $power_table]
    gets $channel header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "unexpected header in $power_table: $header"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "unparsed line in $power_table: $line"
        }
        set name [lindex $fields 0]
        if {![dict exists $leaf_names $name]} {
            error "$name of $power_table is not in $netlist, so the table is of another layout"
        }
        dict set signoff_power $name [lindex $fields 5]
    }
    close $channel
    if {[dict size $signoff_power] != [dict size $leaf_names]} {
        error "$power_table lists [dict size $signoff_power] of the [dict size $leaf_names] cells"
    }
}

# PARASITICS
# The one extraction serves both corners. Every driver left unannotated must be a
# dangling output.
read_spef -corner ss $spef
read_spef -corner ff $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted 0
set listed 0
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
        incr counted $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        incr listed
        set net [[get_pins $name] net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            error "driver $name has loads but no parasitics"
        }
    } elseif {![regexp {^  \S+$} $line]} {
        error "unexpected line in the annotation report: $line"
    }
}
if {$counted != $listed} {
    error "the annotation report counted $counted drivers and listed $listed"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/smu_tile_func.sdc
set_propagated_clock [all_clocks]

# STORAGE FLOPS
set storage [dict create u_wrf. {} u_acc. {}]
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    set file [string range $name 0 [string first . $name]]
    if {[dict exists $storage $file] && ![string match ICG* [get_property $cell ref_name]]} {
        dict lappend storage $file $cell
    }
}
dict for {file flops} $storage {
    if {[llength $flops] == 0} {
        error "no storage flops under $file"
    }
    puts "regfile: [llength $flops] storage flops under $file"
}

# PORT SLACKS
# Paths start at the file's storage flops and pass the output pin of any cell
# under the port's instance path. Only that port's mux (and its add) lies there,
# and the start points leave out the select and sum paths into the same cells.
source scripts/worst_slack.tcl

set figures {}
set rows {}
foreach {port prefix file} $ports {
    set cells [dict get $port_cells $port]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set setup [worst_slack -from [dict get $storage $file] -through $outputs -path_delay max -scenes ss]
    set hold [worst_slack -from [dict get $storage $file] -through $outputs -path_delay min -scenes ff]
    lappend figures regfile_${port}_setup_ss_ps $setup regfile_${port}_hold_ff_ps $hold
    lappend rows [list $port [llength $cells] $setup $hold]
    puts "regfile: $port done at [clock format [clock seconds] -format %T]"
}

# CELLS OF EACH FILE
# Cells without an instance path are mostly buffers and gates that the optimizer
# added or remapped. One counts with a file when every neighbour with a path lies
# in that file and none is a port or a register of the tile's own. Clock tree
# cells and registers without a path stay out.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set added [dict create u_wrf. 0 u_acc. 0]
foreach cell $renamed {
    if {[dict exists $registers [get_full_name $cell]]} {
        continue
    }
    if {1 in [lmap pin [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $pin}]} {
        continue
    }
    set groups [dict create]
    foreach pin [get_pins -of_objects $cell] {
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [get_pins -of_objects $net] {
            set name [get_full_name [$other instance]]
            set group [string range $name 0 [string first . $name]]
            if {$group ne ""} {
                dict set groups $group 1
            } elseif {[dict exists $registers $name]} {
                dict set groups tile 1
            }
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            dict set groups tile 1
        }
    }
    set file [dict keys $groups]
    if {[llength $file] == 1 && [dict exists $file_cells $file]} {
        dict lappend file_cells $file $cell
        dict incr added $file
    }
}
set file_names [dict create]
set file_area [dict create]
dict for {file cells} $file_cells {
    set area 0.0
    foreach cell $cells {
        dict set file_names [get_full_name $cell] $file
        set area [expr {$area + [get_property [$cell liberty_cell] area]}]
    }
    dict set file_area $file $area
    puts "regfile: [llength $cells] cells in $file, [dict get $added $file] of them without its path"
}

# DIE AND CORE
# The core is the box around the rows, as the flow's utilization takes it.
set channel [open $def]
set units 0
set die_area 0.0
set core {}
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
        continue
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
        set die_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;} $line -> site x y orient count step]} {
        if {![dict exists $site_heights $site]} {
            error "row site $site is in none of the cell LEF files"
        }
        set height [expr {round([dict get $site_heights $site] * $units)}]
        set box [list $x $y [expr {$x + $count * $step}] [expr {$y + $height}]]
        if {$core eq {}} {
            set core $box
        }
        set core [list [expr {min([lindex $core 0], [lindex $box 0])}] [expr {min([lindex $core 1], [lindex $box 1])}] \
            [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], [lindex $box 3])}]]
    } elseif {[regexp {^ROW } $line]} {
        error "unexpected row in $def: $line"
    } elseif {[regexp {^COMPONENTS } $line]} {
        break
    }
}
close $channel
if {$units == 0 || $die_area == 0 || $core eq {}} {
    error "$def gave no units, die area or rows"
}
set die_area [expr {$die_area / $units / $units}]
lassign $core x0 y0 x1 y1
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]

# POWER AT DEFAULT ACTIVITY
# The timer's default activity at the slow corner, which is no sign-off figure.
set scene [sta::find_scene ss]
set file_power [dict create u_wrf. 0.0 u_acc. 0.0]
set tile_power 0.0
foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
        continue
    }
    set power [lindex [sta::instance_power $cell $scene] 3]
    set tile_power [expr {$tile_power + $power}]
    set name [get_full_name $cell]
    if {[dict exists $file_names $name]} {
        dict set file_power [dict get $file_names $name] [expr {[dict get $file_power [dict get $file_names $name]] + $power}]
    }
}
if {$tile_power <= 0} {
    error "the timer gave the tile no power"
}
set power_sources [list default_activity $file_power $tile_power]

# SIGN-OFF POWER SHARES
if {$power_table ne ""} {
    set file_power [dict create u_wrf. 0.0 u_acc. 0.0]
    set tile_power 0.0
    dict for {name power} $signoff_power {
        set tile_power [expr {$tile_power + $power}]
        if {[dict exists $file_names $name]} {
            dict set file_power [dict get $file_names $name] [expr {[dict get $file_power [dict get $file_names $name]] + $power}]
        }
    }
    if {$tile_power <= 0} {
        error "$power_table gives the tile no power"
    }
    lappend power_sources signoff $file_power $tile_power
}

# FIGURES
lappend figures tile_core_area_um2 $core_area tile_die_area_um2 $die_area
foreach file {u_wrf. u_acc.} key {wrf acc} {
    set area [dict get $file_area $file]
    lappend figures \
        regfile_${key}_area_um2 $area \
        regfile_${key}_core_share_pct [expr {100 * $area / $core_area}] \
        regfile_${key}_die_share_pct [expr {100 * $area / $die_area}]
}
foreach {source file_power tile_power} $power_sources {
    lappend figures tile_${source}_power_mw [expr {1e3 * $tile_power}]
    foreach file {u_wrf. u_acc.} key {wrf acc} {
        lappend figures regfile_${key}_${source}_power_share_pct [expr {100 * [dict get $file_power $file] / $tile_power}]
    }
}

set failures {}
foreach {name value} $figures {
    if {$value eq "none"} {
        puts "figure: $name none"
        lappend failures $name
    } else {
        puts [format "figure: %s %.1f" $name $value]
    }
}

# TABLE
set channel [open $table_file w]
puts $channel [format "%-12s %6s %13s %12s" port cells setup_ss_ps hold_ff_ps]
foreach row $rows {
    lassign $row port count setup hold
    puts $channel [format "%-12s %6d %13s %12s" $port $count \
        [expr {$setup eq "none" ? "none" : [format %.1f $setup]}] \
        [expr {$hold eq "none" ? "none" : [format %.1f $hold]}]]
}
puts $channel ""
set values [dict create {*}$figures]
puts $channel [format "%-12s %6s %9s %9s %8s" file cells area_um2 core_pct die_pct]
foreach file {u_wrf. u_acc.} key {wrf acc} {
    puts $channel [format "%-12s %6d %9.1f %9.1f %8.1f" [string trimright $file .] \
        [llength [dict get $file_cells $file]] [dict get $values regfile_${key}_area_um2] \
        [dict get $values regfile_${key}_core_share_pct] [dict get $values regfile_${key}_die_share_pct]]
}
puts $channel [format "%-12s %6s %9.1f %9.1f %8.1f" core "" $core_area 100.0 [expr {100 * $core_area / $die_area}]]
puts $channel ""
puts $channel [format "%-18s %9s %9s %9s" power tile_mw wrf_pct acc_pct]
foreach {source file_power tile_power} $power_sources {
    puts $channel [format "%-18s %9.3f %9.1f %9.1f" $source [expr {1e3 * $tile_power}] \
        [dict get $values regfile_wrf_${source}_power_share_pct] [dict get $values regfile_acc_${source}_power_share_pct]]
}
close $channel
puts "regfile: done in [expr {[clock seconds] - $start}] s"

if {[llength $failures] > 0} {
    puts stderr "regfile report: no path in [join $failures {, }]"
    exit 1
}
