# The router's own options, which OpenROAD lacks. The layout scripts call these procedures, so that they hold
# OpenROAD's commands alone, and another router replaces this file.

# clock tree: skew bounded, so that the tree does not spend skew on timing; buffers only
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew -no_inverters]
}

# via stacks from the straps: the least width on the layers that they pass
proc via_stack_options {layers} {
  return [list -min_width_layers $layers]
}

# one mode's constraints, from a session that holds several modes
proc write_mode_constraints {mode file} {
  write_sdc -mode $mode $file
}

# router violations of the database as it stands, checked without routing
proc check_routing {report bottom_layer top_layer} {
  detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report -verbose 0
}

# a bound in seconds on the detailed router, none where it is empty
proc route_time_options {seconds} {
  if {$seconds eq ""} {
    return {}
  }
  return [list -droute_time_limit $seconds]
}

# an incremental global route that leaves the routes of untouched nets as they are, over capacity or not
proc incremental_route_options {} {
  return [list -infinite_cap]
}

# hold repair that buffers only the ends below the margin, without padding those that meet it narrowly
proc hold_repair_options {} {
  return [list -hold_missed_only]
}

# repair on extracted wires by the router's own loop, which routes and extracts again after each round, takes
# back the rounds that lose, and first moves late long nets to faster layers
# (-all_gains: a round for any gain, and at the end of a narrow miss shorter late nets and moved register clocks)
proc repair_extracted_timing {setup_margin hold_margin extraction_rules design_options route_options seconds {repair_hold 1}} {
  set hold [expr {$repair_hold ? [list -hold_args [hold_repair_options]] : [list -skip_hold]}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds \
    -extract_args [list -ext_model_file $extraction_rules -exact] {*}$hold \
    -design_args $design_options -route_args [concat $route_options [route_time_options $seconds]]
}
