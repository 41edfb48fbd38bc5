# Picture of the ECO: macros and the added cells, without wires or the base's cells
source [file dirname [file normalize [info script]]]/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $filter_master $merge_master] {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# added cells in the first highlight colour, resized base cells in the second
set added 0
foreach pattern {eco_cell_* eco_repair_* u_filter_ctrl.wide_share* u_inbound.config_write_data*1*} {
  incr added [select -type Inst -name $pattern -highlight 0]
}
set resized 0
foreach name $::env(PICTURE_RESIZED) {
  incr resized [select -type Inst -name $name -highlight 1]
}
puts "cells highlighted: $added added, $resized resized"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] \
  -width 600 $::env(PICTURE_IMAGE)
exit
