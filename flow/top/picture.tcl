source flow/common/platform.tcl
source flow/top/views.tcl

read_physical_views
read_def $::env(PICTURE_DEF)

# IMAGE
# The scheduler, the feeders, the APB side and the scanner are coloured by their
# instance paths.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
select -type Inst -name {u_sched*} -highlight 0
select -type Inst -name {u_feed_*} -highlight 1
select -type Inst -name {u_apb*} -highlight 2
select -type Inst -name {u_scan*} -highlight 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
