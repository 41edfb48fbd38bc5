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
