# INPUTS
set build $::env(FLAT_BUILD)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $build/smu_top/final.v
set top_spef $build/smu_top/final.spef
set tile_netlist $build/smu_tile/final.v
set tile_spef $build/smu_tile/final.spef
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef constraints/smu_top_$mode.sdc] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

# KIT VIEWS
# One corner a session. The SRAMs have one typical view, which serves both.
source flow/common/platform.tcl
set corner_libs [dict create ss $slow_libs ff $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner, expected ss or ff"
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
set sram_masters {fakeram_256x128 fakeram_256x64}
foreach sram $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# PHYSICAL CELLS
# Fill and tap cells have no Liberty. They get empty modules, so that the link can
# refuse every other cell that neither Liberty nor a netlist resolves.
set output $::env(FLAT_OUT)
file mkdir $output
set stub_file $output/physical_cells_[pid].v
set stubs [open $stub_file w]
foreach lef $cell_lefs {
    set channel [open $lef]
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
            continue
        }
        if {[regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;} $line] && [llength [get_lib_cells -quiet */$master]] == 0} {
            puts $stubs "module $master ();\nendmodule"
        }
    }
    close $channel
}
close $stubs

# NETLISTS
# The tiles are resolved by the tile's own netlist and its timing view is never
# read, so a tile that fails to link stops the session rather than becoming a box.
read_verilog $stub_file
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes smu_top
file delete $stub_file

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smu_tile" *] {get_full_name $cell}]]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    error "tile instances found: $tiles"
}
foreach tile $tiles {
    if {[llength [get_cells $tile/*]] == 0} {
        error "$tile has no cells, so it was not linked to the tile's netlist"
    }
}
puts "flat: tiles $tiles"

# PARASITICS
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Only drivers whose net reaches a load count. Dangling outputs (the unused carry
# of an adder) have no wire to extract. The report lists each driver indented by
# one space, and the loads that a partly annotated driver misses by two. Every
# line must be read, so that a changed report format is never taken as zero.
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set sections {}
set missing {}
set dangling 0
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set sections $section $count
    } elseif {[dict size $sections] > 0 && [regexp {^  \S+$} $line]} {
        continue
    } elseif {[dict size $sections] > 0 && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins $name]
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend missing $name
        } else {
            incr dangling
        }
    } else {
        error "unexpected line in the annotation report: $line"
    }
}
if {[dict keys $sections] ne {unannotated {partially unannotated}}} {
    error "the annotation report gave no driver counts:\n$annotation"
}
if {[tcl::mathop::+ {*}[dict values $sections]] != [llength $missing] + $dangling} {
    error "the annotation report listed another number of drivers than it counted"
}
puts "flat: [llength $missing] drivers with loads lack parasitics, $dangling dangling outputs left out"
if {[llength $missing] > $unannotated_limit} {
    error "[llength $missing] drivers without full parasitics, more than $unannotated_limit: [lrange $missing 0 19]"
}

# CONSTRAINTS
# The port budgets refer to the mean clock arrival at the registers, which the
# SDC's helper measures only once the tree is marked as built and the clocks are
# propagated. The derates come with the SDC.
set ::clock_tree_built 1
read_sdc constraints/smu_top_$mode.sdc
set_propagated_clock [all_clocks]
