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
