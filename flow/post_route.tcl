# Repair on extracted parasitics of the routed database, and incremental routing of what the repair changed
source [file dirname [file normalize [info script]]]/corners.tcl

read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $layout_dir/reports
set physical_cells [concat [list $tap_master] $decap_cells $filler_cells]

# extraction
# Cut resistances as the extraction of sign-off takes them, the platform's figures in ohms. The global routes
# underestimated a few long nets, and run 023 missed slew on 8 pins and setup by 1.1 ps after extraction.
proc extract_routed {spef} {
  global tech platform cut_resistance
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
  # they are read. Read again on the extracted wires, they pick the register that sign-off picks: with the pick
  # of the estimated wires, run 040 met hold here and missed it by 0.7 ps at SS in sign-off, rpt1_addr[11] to
  # a report skid register behind a clock gate.
  read_constraints $::env(SDC_FILES)
}

proc report_stage {label} {
  global reports
  report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/post_route_${label}_setup.rpt
  report_tns -digits 1 > $reports/post_route_${label}_tns.rpt
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 \
      > $reports/post_route_${label}_hold_$corner.rpt
  }
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/post_route_${label}_electrical.rpt
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/post_route_${label}_paths.rpt
}

extract_routed $layout_dir/5_route.spef
report_stage before

# clock delay for the late inputs
# The new cells are legalized, and every net at a new or moved cell is routed again.
source $flow_dir/skew.tcl
set top_signal [lindex $signal_layers end]
set route_layers [list -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental -allow_congestion
set delay_cells [delay_register_clocks $late_input_registers $late_input_clock_cells $late_input_clock_limit \
  $late_input_clock_delay]
detailed_placement
check_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "nets routed again for the clock delay: [dict size $touched]"
detailed_route {*}$route_layers -output_drc $reports/post_route_skew_drc.rpt -verbose 1
set channel [open $reports/post_route_skew_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set repair_pass 0
while {$drc_count > 0 && $repair_pass < $repair_passes} {
  incr repair_pass
  detailed_route {*}$route_layers -output_drc $reports/post_route_skew_drc.rpt -or_seed $repair_pass -verbose 1
  set channel [open $reports/post_route_skew_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$drc_count > 0} {
  write_db $layout_dir/5_1_post_route_failed.odb
  error "$drc_count routing violations are left after the clock delay, see $reports/post_route_skew_drc.rpt"
}
extract_routed $layout_dir/5_1_skew.spef
report_stage skew

# repair by the router's own loop
# Our own rounds below sized only 17 cells on the fixed tracker's layout (run 030, -32.4 to -25.4 ps), since
# the late paths are long wires, and their reroute of 390 nets left M6 shorts over the merge macros after ten
# minutes. The router's loop moves late long nets to faster layers, routes and extracts after each round and
# takes back a round that loses. Filler comes out first so that resized and new cells find room.
repair_extracted_timing $post_route_setup_margin $post_route_hold_margin $platform/rcx_patterns.rules \
  {-slew_margin 20 -cap_margin 20} $route_layers $post_route_loop_seconds

# The scan enable is held by case analysis, which hides the slew of its buffer tree from the repair, so a second
# call repairs the limits with the case lifted. It repairs no hold, since the lifted case also times the chains.
unset_case_analysis [get_ports scan_en]
repair_extracted_timing $post_route_setup_margin $post_route_hold_margin $platform/rcx_patterns.rules \
  {-slew_margin 20 -cap_margin 20} $route_layers $post_route_loop_seconds 0
set_case_analysis 0 [get_ports scan_en]
filler_placement [concat $decap_cells $filler_cells]
check_placement
global_connect
check_supply_pins

# Decaps carry M1 shapes, so the wires are checked against them and mended where they meet.
check_routing $reports/post_route_fill_drc.rpt $bottom_signal_layer $top_signal
set channel [open $reports/post_route_fill_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "routing violations after the filler: $drc_count"
set repair_pass 0
while {$drc_count > 0 && $repair_pass <= $repair_passes} {
  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
    -output_drc $reports/post_route_fill_drc.rpt -or_seed $repair_pass -verbose 1
  set channel [open $reports/post_route_fill_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  incr repair_pass
}
if {$drc_count > 0} {
  write_db $layout_dir/5_1_post_route_failed.odb
  error "$drc_count routing violations are left after the filler, see $reports/post_route_fill_drc.rpt"
}
extract_routed $layout_dir/5_1_post_route.spef
report_stage loop

# Rounds of our own repair, routing and extraction, for the limits and hold misses that the router's loop leaves
# on our extraction. Setup is the router's loop's alone: our rounds gained nothing on it in run 030 and their
# reroutes stalled on M6 over the merge macros. The repair models the wires
# of its new buffers by estimate, and in the release run's first round three of them came out over the slew limit
# once routed (up to 410 ps). A margin that widened by 10% a round touched 81 nets in the third round and left 4
# pins over, while a steady 20% closed every pin in three rounds.
# The scan enable is held by case analysis, which hides the slew of its buffer tree from the counts and the
# repair, so the case is lifted for both as at placement. The release run's first sign-off found 22 of its
# enable pins up to 360 ps after a repair that had not seen them.
proc extracted_misses {} {
  set misses [expr {[sta::worst_slack -min] < 0}]
  unset_case_analysis [get_ports scan_en]
  incr misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}

set post_route_rounds 5
set round 0
set changed_cells 0
set hold_buffers 0
set rerouted 0
while {[extracted_misses] > 0 && $round < $post_route_rounds} {
  incr round
  puts "repair round $round"
  # repair
  # Instances and their masters are noted first, so that every net at a new or changed cell is routed again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Filler comes out so that resized and new cells find room, and goes back before routing.
  remove_fillers
  global_route -start_incremental -allow_congestion
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  # Hold is repaired only where the extracted wires broke it, and only at the ends below the margin. The repair
  # otherwise pads every narrow end, and run 025's first try added 33 buffers to a layout that met hold by 7.9 ps,
  # each a net more to route.
  set cells_before_hold [llength [$block getInsts]]
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $post_route_hold_margin {*}[hold_repair_options]
  }
  incr hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
  detailed_placement
  check_placement

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "cells new or changed: [llength $changed], nets routed again: [dict size $touched]"
  incr changed_cells [llength $changed]
  incr rerouted [dict size $touched]

  filler_placement [concat $decap_cells $filler_cells]
  check_placement
  global_connect
  check_supply_pins
  file delete $reports/post_route_congestion.rpt
  global_route -end_incremental -congestion_report_file $reports/post_route_congestion.rpt

  # detailed route of the changed nets
  # The router gets a time bound, because on the first try it worked for 15 minutes on two shorts in the stack
  # column of an M9 strap over a merge macro, which the passes below then take apart.
  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
    -output_drc $reports/post_route_drc.rpt -verbose 1 {*}[route_time_options $post_route_seconds]
  set channel [open $reports/post_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel

  # As at the routing stage, further passes with other seeds take the last knots apart. Run 025's first try left
  # two M6 shorts over a merge macro, and extraction stops on any short.
  set repair_pass 0
  while {$drc_count > 0 && $repair_pass < $repair_passes} {
    incr repair_pass
    puts "repair pass $repair_pass on $drc_count violations"
    detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
      -output_drc $reports/post_route_drc.rpt -or_seed $repair_pass -verbose 1 {*}[route_time_options $post_route_seconds]
    set channel [open $reports/post_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  if {$drc_count > 0} {
    write_db $layout_dir/5_1_post_route_failed.odb
    error "$drc_count routing violations are left after the repair passes, see $reports/post_route_drc.rpt"
  }

  extract_routed $layout_dir/5_1_post_route.spef
}

# timing on the new wires
report_stage after

set channel [open $reports/post_route_summary.rpt w]
foreach label {before skew loop after} {
  puts $channel "$label: setup at slow [string trim [exec cat $reports/post_route_${label}_setup.rpt]],\
    [string trim [exec cat $reports/post_route_${label}_tns.rpt]], hold at slow\
    [string trim [exec cat $reports/post_route_${label}_hold_slow.rpt]], at fast\
    [string trim [exec cat $reports/post_route_${label}_hold_fast.rpt]], electrical violators\
    [regexp -all {VIOLATED} [exec cat $reports/post_route_${label}_electrical.rpt]]"
}
puts $channel "repair rounds $round, cells new or changed $changed_cells, hold buffers $hold_buffers, nets routed again $rerouted"
close $channel
puts [exec cat $reports/post_route_summary.rpt]

write_db $layout_dir/5_1_post_route.odb
write_def $layout_dir/5_1_post_route.def
