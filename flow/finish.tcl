# Filler, supplies and the final database, DEF and netlist
source [file dirname [file normalize [info script]]]/load.tcl

read_db $layout_dir/5_1_post_route.odb
set block [ord::get_db_block]
set reports $layout_dir/reports

# filler
# The rows were filled before detailed routing. This fills any gap that a later edit of the routed database left.
filler_placement $filler_cells
check_placement

# every row filled
# Rows are cut around the macros and their halos, so the cells must cover exactly the row area that is left.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set empty_sites [expr {($row_area - $cell_area) / ([$site getWidth] * [$site getHeight])}]
puts "empty sites in the rows: $empty_sites"
if {$empty_sites != 0} {
  error "$empty_sites sites of the rows are not filled"
}

# supplies
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set physical_cells [concat [list $tap_master] $decap_cells $filler_cells]
set channel [open $reports/final_cells.rpt w]
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach master $physical_cells {
  puts $channel [format "%-28s %7d" $master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]]
}
puts $channel [format "%-28s %7d" "all instances" [llength [$block getInsts]]]
close $channel
puts [exec cat $reports/final_cells.rpt]

# The database and DEF are written before any parasitic extraction, which drops the router's patches.
write_db $layout_dir/6_final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_cells $layout_dir/final.v
