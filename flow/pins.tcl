# Pins by edge, each bus in bit order

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique -dictionary $names]
}

proc track_near {layer_name vertical position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  return [expr {$first + round(([dbu $position] - $first) / double($pitch)) * $pitch}]
}

# Spreads the pins evenly from start to end along one edge, alternating between the edge's two layers.
proc place_edge_pins {names edge start end} {
  global pin_layers_vertical pin_layers_horizontal pin_length die_width die_height placed_pin_tracks
  set vertical [expr {$edge in {north south}}]
  set layers [expr {$vertical ? $pin_layers_vertical : $pin_layers_horizontal}]
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set layer [lindex $layers [expr {$index % 2}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set track [microns [track_near $layer $vertical [expr {$start + ($index + 0.5) * $step}]]]
    if {[dict exists $placed_pin_tracks $layer,$edge,$track]} {
      error "pins $name and [dict get $placed_pin_tracks $layer,$edge,$track] share a $layer track"
    }
    dict set placed_pin_tracks $layer,$edge,$track $name
    switch $edge {
      south { set location [list $track [expr {$pin_length / 2}]] }
      north { set location [list $track [expr {$die_height - $pin_length / 2}]] }
      west  { set location [list [expr {$pin_length / 2}] $track] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $track] }
    }
    set size [expr {$vertical ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set placed_pin_tracks [dict create]
set low $pin_corner_keepout
set high_x [expr {$die_width - $pin_corner_keepout}]
set high_y [expr {$die_height - $pin_corner_keepout}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

# south: read channel west, write channel east, clock, reset and scan between them
# The centre group keeps a fixed spacing, and clk and rst_n straddle the die's centre line.
set centre_pins [concat [ports_matching {scan_in*}] scan_en clk rst_n [ports_matching {scan_out*}]]
set centre_spacing 0.432
set clock_index [lsearch $centre_pins clk]
set centre_start [expr {$centre_x - ($clock_index + 1) * $centre_spacing}]
set centre_end [expr {$centre_start + [llength $centre_pins] * $centre_spacing}]
place_edge_pins $centre_pins south $centre_start $centre_end
place_edge_pins [ports_matching {io_ar* io_r*}] south $low [expr {$centre_start - $centre_spacing}]
place_edge_pins [ports_matching {io_aw* io_w* io_b*}] south [expr {$centre_end + $centre_spacing}] $high_x

# north: memory
place_edge_pins [ports_matching {mem_*}] north $low $high_x

# west and east: clusters 0 and 2 on the north half, 1 and 3 on the south half, report channels nearest the
# centre line
set half_gap 2.0
foreach {cluster edge half} {0 west north 1 west south 2 east north 3 east south} {
  set names [concat [ports_matching rpt${cluster}_*] [ports_matching upd${cluster}_*]]
  if {$half eq "north"} {
    place_edge_pins $names $edge [expr {$centre_y + $half_gap}] $high_y
  } else {
    place_edge_pins [lreverse $names] $edge $low [expr {$centre_y - $half_gap}]
  }
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}
