# Global route, timing repair on its wires, decaps and detailed route
source [file dirname [file normalize [info script]]]/corners.tcl

read_db $layout_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $layout_dir/reports

# Gcell edges that a congestion report lists. The report is written only where some edge overflows.
proc count_overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# global route
# The stage stops before detailed routing when more gcell edges overflow than the settings allow.
set top_signal [lindex $signal_layers end]
set_routing_layers -signal $bottom_signal_layer-$top_signal -clock $bottom_clock_layer-$top_signal
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $reports/route_congestion.rpt $reports/route_incremental_congestion.rpt
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $reports/route_congestion.rpt
set overflow_edges [count_overflow_edges $reports/route_congestion.rpt]
puts "gcell edges over capacity: $overflow_edges"
if {$overflow_edges > $overflow_edges_allowed} {
  error "$overflow_edges gcell edges over capacity, over the $overflow_edges_allowed allowed"
}

# timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/route_unrepaired_setup.rpt
report_tns -digits 1 > $reports/route_unrepaired_tns.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 \
    > $reports/route_unrepaired_hold_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 \
  > $reports/route_unrepaired_endpoints.rpt

# repair on the global routes
# The router follows every net that the repairs and the legalizer touch, and routes them again at the end.
global_route -start_incremental

# port buffers
# Placement gave every port a buffer and kept the nets between them from repair, so none may be missing here.
set bare_ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] in {clk scan_en} || [$port getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_ports [$port getName]
      break
    }
  }
}
if {[llength $bare_ports] > 0} {
  error "[llength $bare_ports] ports meet logic without a buffer, such as [lrange $bare_ports 0 4]"
}

# Routed wires came out longer than the global routes on a few nets, which then broke the slew limit after
# extraction (11 pins at 374 ps against 320 ps), so slew and load are repaired with a margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $route_setup_margin
if {[sta::worst_slack -max] < $route_setup_margin} {
  unset_dont_use $dont_use_cells
  set_dont_use $critical_dont_use_cells
  repair_timing -setup -setup_margin $route_setup_margin
  unset_dont_use $critical_dont_use_cells
  set_dont_use $dont_use_cells
}

# Setup repair adds buffers of its own after the slew repair, and their inputs came out over the slew limit
# after extraction (41 pins up to 364 ps), so slew and load are repaired once more before hold repair, whose
# small buffers drive short nets.
repair_design -slew_margin 20 -cap_margin 20
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $route_hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_incremental_congestion.rpt
set overflow_edges [count_overflow_edges $reports/route_incremental_congestion.rpt]
puts "gcell edges over capacity after repair: $overflow_edges"
if {$overflow_edges > $overflow_edges_allowed} {
  error "$overflow_edges gcell edges over capacity after repair, over the $overflow_edges_allowed allowed"
}

# timing on the repaired global routes, which the reroute of the repaired nets may have detoured
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/route_repaired_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 \
    > $reports/route_repaired_hold_$corner.rpt
}
puts "setup on the repaired global routes: [string trim [exec cat $reports/route_repaired_setup.rpt]]"

# Area and threshold voltages are counted before the filler, which would count as cells.
report_design_area > $reports/route_area.rpt
report_vt_share $reports/route_vt.rpt $slvt_share_limit

# decaps and filler
# Decap cells carry M1 shapes of their own, so the rows are filled before detailed routing, which then keeps its
# wires clear of them. Filler goes in with them because decaps alone leave gaps that no decap fits.
# The room kept free for the next stepping's change is a placement blockage, which filler would leave empty. The
# blockage has served placement and goes, and the change takes out the filler where it needs the sites. A
# blockage put back over the filled rows fails the placement check, so the room is held to its cell density by
# the floorplan check against the starting floorplan.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_supply_pins

# detailed route
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
  -output_drc $reports/route_drc.rpt -verbose 1
set channel [open $reports/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# repair of the last violations
# The router stops once its starts no longer gain, and run 018 ended with 53 violations in one crowded column.
# A further pass keeps every sound wire, moves neighbours to make way and routes the faulty nets again, each
# pass with another seed for the router's choices.
set repair_pass 0
while {$drc_count > 0 && $repair_pass < $repair_passes} {
  incr repair_pass
  puts "repair pass $repair_pass on $drc_count violations"
  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
    -output_drc $reports/route_drc.rpt -or_seed $repair_pass -verbose 1
  set channel [open $reports/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# antennas
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing to judge.
set antenna_count [check_antennas -report_file $reports/route_antennas.rpt]

# wires
report_wire_length -summary -detailed_route > $reports/route_wire_length.rpt

# timing after routing, with wires estimated from the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_hold_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 > $reports/route_endpoints.rpt
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/route_setup.rpt
report_tns -digits 1 > $reports/route_tns.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 > $reports/route_hold_$corner.rpt
}
report_cell_usage > $reports/route_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

# summary
set channel [open $reports/route_summary.rpt w]
puts $channel "setup at slow: [string trim [exec cat $reports/route_setup.rpt]], [string trim [exec cat $reports/route_tns.rpt]]"
foreach corner {slow fast} {
  puts $channel "hold at $corner: [string trim [exec cat $reports/route_hold_$corner.rpt]]"
}
puts $channel "hold buffers $hold_buffers"
puts $channel "gcell edges over capacity $overflow_edges"
puts $channel "detailed route violations $drc_count"
puts $channel "antenna violations $antenna_count"
puts $channel "cells [llength [$block getInsts]]"
close $channel
puts [exec cat $reports/route_summary.rpt]

write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
