# Tracks used and available in every gcell after the routing stage's first global route
source [file dirname [file normalize [info script]]]/corners.tcl

read_db $layout_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set grid_file $::env(CONGESTION_GRID)

# global route
# The layers, reserves and timing are those of the routing stage, which orders its nets by slack, so this route
# is the one that stage checks against its overflow limit.
set top_signal [lindex $signal_layers end]
set_routing_layers -signal $bottom_signal_layer-$top_signal -clock $bottom_clock_layer-$top_signal
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set report [file rootname $grid_file].rpt
file delete $report
global_route -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $report

# overflowing edges as the router reports them
set overflow_edges 0
if {[file exists $report]} {
  set channel [open $report]
  set overflow_edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the global route left no gcell grid in the block"
}
set channel [open $grid_file w]
puts $channel "overflow_edges $overflow_edges"

# die and macros
set die [$block getDieArea]
puts $channel "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]\
      [microns [$box yMax]]"
  }
}

# gcell lower edges
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $channel "columns [lmap x $columns {microns $x}]"
puts $channel "rows [lmap y $rows {microns $y}]"

# capacity and usage, one line per layer and gcell row
# Usage counts the tracks that blockages and the layer's reserve take, so an edge overflows where its usage is
# over its capacity.
set tech [ord::get_db_tech]
set bottom [[$tech findLayer $bottom_signal_layer] getRoutingLevel]
set top [[$tech findLayer $top_signal] getRoutingLevel]
for {set level $bottom} {$level <= $top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  puts $channel "layer [$layer getName] [string tolower [$layer getDirection]]"
  for {set y 0} {$y < [llength $rows]} {incr y} {
    set values {}
    for {set x 0} {$x < [llength $columns]} {incr x} {
      lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
    }
    puts $channel "gcells [$layer getName] $y $values"
  }
}
close $channel
puts "gcell edges over capacity: $overflow_edges"
