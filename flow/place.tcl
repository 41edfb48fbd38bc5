# Global placement, scan stitching and placed timing at the slow corner
source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl

read_db $layout_dir/2_scan.odb
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Timed placement sizes cells too, so the barred cells are set before it.
set_dont_use $dont_use_cells

# first placement, for the chain order
# The floorplan fixed every port on its edge, so both placements count the port wires. Left out (-skip_io), they
# had port registers placed up to 170 um from their pins, and the second placement was not timed at all.
# The region east of the east merge pair carries the update bus to the east ports, and is held to a lower
# density through both placements (see the settings). The blockage goes before the legalizer, which would fail
# the taps and end caps that it covers.
set bus_blockage [create_blockage -region $east_bus_region -max_density [expr {round(100 * $east_bus_density)}]]
global_placement -density $place_density
stitch_scan_chains

# port buffers
# Every port that switches meets one buffer beside its pin, before any other logic, so that the chip sees one
# known load or drive at each pin. They go in before the timed placement, which then places them with the rest,
# and the nets between them and their pins are kept from later repair, so that no hold buffer or rebuffer lands
# between a pin and its buffer. The clock has its tree, and the scan enable, under case analysis, gets its own
# buffer tree from repair below.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set port_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] in {clk scan_en} || [$port getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  lappend port_nets [$net getName]
}
set_dont_touch [get_nets $port_nets]
puts "port nets kept from repair: [llength $port_nets]"
global_connect
check_supply_pins

# Each port buffer is set beside its pin and held there through the timed placement. Left to the placer, the
# buffers followed their logic inward, and the nets from the pins, which repair may not buffer, ran that far on
# the chip's driver (rpt1_valid in run 023: 128 um, 52 ps of wire and a 156 ps slew at the buffer).
set core [$block getCoreArea]
set port_buffers {}
foreach net_name $port_nets {
  set net [$block findNet $net_name]
  set pin_box [[lindex [$net getBTerms] 0] getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend port_buffers $inst
  }
}
puts "port buffers set at their pins: [llength $port_buffers]"

# timing-driven placement with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density
# The legalizer then moves them only onto the nearest free sites.
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $bus_blockage
check_constraints $layout_dir/reports/place_check_setup.rpt

# electrical repair
# Synthesis leaves the buffering of wide fanouts to layout, and slew and load limits alone left nets of up to
# 77 loads, so a fanout limit is set too. The scan enable is a constant in both modes, and repair leaves a net
# under case analysis with all its loads, so the case is lifted while its tree is built.
set reports $layout_dir/reports
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
report_scan_enable_tree $reports/place_scan_enable.rpt $max_fanout
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_unrepaired_endpoints.rpt
report_wns -digits 1 > $reports/place_unrepaired_wns.rpt
report_tns -digits 1 > $reports/place_unrepaired_tns.rpt

# timing repair
# Cells as synthesis sized them drive placed wires far slower than its estimate assumed, so the slack is
# read after setup repair.
repair_timing -setup
detailed_placement

# SLVT for the paths that still miss
# A second repair may use SLVT cells. It starts from the first one's result, so only the paths that RVT and LVT
# could not close take them, and the share of SLVT cells is checked against its limit below.
if {[sta::worst_slack -max] < 0} {
  unset_dont_use $dont_use_cells
  set_dont_use $critical_dont_use_cells
  repair_timing -setup
  detailed_placement
  unset_dont_use $critical_dont_use_cells
  set_dont_use $dont_use_cells
}
check_placement

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -max -digits 1 > $reports/place_setup.rpt
report_worst_slack -min -digits 1 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_vt_share $reports/place_vt.rpt $slvt_share_limit
foreach stage {place_unrepaired place} {
  puts "$stage: [string trim [exec cat $reports/${stage}_wns.rpt]] [string trim [exec cat $reports/${stage}_tns.rpt]]"
}
puts "place: [string trim [exec cat $reports/place_setup.rpt]], [string trim [exec cat $reports/place_hold.rpt]]"

# The port buffers keep the size that this repair gave them. Hold repair at the later stages turned some of
# them into hold cells, which are not counted as port buffers.
set port_buffer_insts {}
foreach net_name $port_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    lappend port_buffer_insts [[$iterm getInst] getName]
  }
}
set_dont_touch [get_cells $port_buffer_insts]

# supplies of the repair cells
global_connect
check_supply_pins

write_verilog -remove_cells [list $tap_master] $layout_dir/place.v
write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def

source $flow_dir/density.tcl
