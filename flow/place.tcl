# Global placement, scan stitching and placed timing at the slow corner
source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl

read_db $layout_dir/2_scan.odb
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl
set block [ord::get_db_block]

# first placement, for the chain order
global_placement -skip_io -density $place_density
stitch_scan_chains
global_connect
check_supply_pins

# timing-driven placement with the chains in
global_placement -skip_io -incremental -timing_driven -routability_driven -density $place_density
check_constraints $layout_dir/reports/place_check_setup.rpt

# electrical repair
# Synthesis leaves the buffering of wide fanouts to layout. The scan enable is left alone here: it gets its own
# buffer tree with the clock tree, since only shift mode times it.
set reports $layout_dir/reports
set_dont_use $dont_use_cells
set_dont_touch [get_nets scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_unrepaired_endpoints.rpt
report_wns -digits 1 > $reports/place_unrepaired_wns.rpt
report_tns -digits 1 > $reports/place_unrepaired_tns.rpt

# timing repair
# Cells as synthesis sized them drive placed wires far slower than its estimate assumed, so the slack is
# read after one setup repair.
repair_timing -setup
detailed_placement
check_placement

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
foreach stage {place_unrepaired place} {
  puts "$stage: [string trim [exec cat $reports/${stage}_wns.rpt]] [string trim [exec cat $reports/${stage}_tns.rpt]]"
}

# supplies of the repair cells
global_connect
check_supply_pins

write_verilog -remove_cells [list $tap_master] $layout_dir/place.v
write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def

source $flow_dir/density.tcl
