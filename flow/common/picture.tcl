source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# IMAGE
# Cells of the two files and of the lanes are coloured by their instance paths.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name {u_wrf*} -highlight 0
select -type Inst -name {g_lane*} -highlight 1
select -type Inst -name {u_acc*} -highlight 2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
