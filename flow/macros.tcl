# Macro placement, keep-outs and blockages

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_centre_x [expr {[microns [[$block getDieArea] xMax]] / 2.0}]

# Macro origins sit on the M4 track pitch in y, so that the macro pins (M4, on that pitch) meet tracks, and on
# a common multiple of the site width and the M5 pitch in x.
set snap_x 0.432
set snap_y 0.048
proc snap {value grid {direction round}} {
  return [format %.3f [expr "${direction}(double($value) / $grid) * $grid"]]
}

# Names are matched without the escapes that the database keeps before brackets.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed {name x y orientation} {
  global macro_halo
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set halo [dbu $macro_halo]
  odb::dbBox_create [[ord::get_db_block] findInst $name] $halo $halo $halo $halo
}

# filter banks
# Each bank is a facing pair: the first macro mirrored (MY, FN in DEF) with its pins on its east edge, the
# second unmirrored with its pins on its west edge, both facing the bank's channel. Banks 0 and 1 form the north
# row, banks 2 and 3 the south row, each row west to east.
set strip_width [expr {($core_width - 2 * $pair_width) / 3.0}]
set row_y [dict create \
  0 [snap [expr {$core_top - $filter_height}] $snap_y floor] \
  1 [snap [expr {$core_top - $filter_height}] $snap_y floor] \
  2 [snap $core_y $snap_y ceil] \
  3 [snap $core_y $snap_y ceil]]
set pair_x [dict create \
  0 [expr {$core_x + $strip_width}] \
  1 [expr {$core_x + $strip_width + $pair_width + $strip_width}] \
  2 [expr {$core_x + $strip_width}] \
  3 [expr {$core_x + $strip_width + $pair_width + $strip_width}]]
set filter_macros [macros_of $filter_master .]
if {[llength $filter_macros] != 8} {
  error "expected 8 $filter_master macros, found [llength $filter_macros]"
}
foreach bank {0 1 2 3} {
  set pair {}
  foreach name $filter_macros {
    if {[regexp $filter_bank_regexp [string map {\\ {}} $name] -> index] && $index == $bank} {
      lappend pair $name
    }
  }
  if {[llength $pair] != 2} {
    error "bank $bank: expected 2 macros matching $filter_bank_regexp, found {$pair}"
  }
  set x [dict get $pair_x $bank]
  set y [dict get $row_y $bank]
  place_fixed [lindex $pair 0] [snap $x $snap_x] $y MY
  place_fixed [lindex $pair 1] [snap [expr {$x + $filter_width + $filter_channel}] $snap_x] $y R0
}

# merge buffer
# The data macros pair up by write slice (data i with data i+4), so a pair shares one 64-bit write bus and its
# channel holds that slice of both beats. The pairs stand on the band's south side, each over one south filter
# macro and clear of the filter channels, which open into the band. The mask macro stands over the gap between
# the south bank pairs.
set merge_width [microns [[$db findMaster $merge_master] getWidth]]
set merge_y [snap [expr {$core_y + $filter_height + 2 * $macro_halo}] $snap_y ceil]
set south_filter_x {}
foreach name $filter_macros {
  if {[regexp $filter_bank_regexp [string map {\\ {}} $name] -> index] && $index >= 2} {
    lappend south_filter_x [microns [[[$block findInst $name] getBBox] xMin]]
  }
}
set south_filter_x [lsort -real $south_filter_x]
set data_macros [dict create]
foreach name [macros_of $merge_master $merge_data_regexp] {
  regexp $merge_data_regexp [string map {\\ {}} $name] -> index
  dict lappend data_macros $index $name
}
for {set slice 0} {$slice < 4} {incr slice} {
  set low [expr {[dict exists $data_macros $slice] ? [dict get $data_macros $slice] : {}}]
  set high [expr {[dict exists $data_macros [expr {$slice + 4}]] ? [dict get $data_macros [expr {$slice + 4}]] : {}}]
  if {[llength $low] != 1 || [llength $high] != 1} {
    error "merge slice $slice: expected one data macro for each half, found {$low} {$high}"
  }
  set centre [expr {[lindex $south_filter_x $slice] + $filter_width / 2.0}]
  set x [expr {$centre - $merge_width - $merge_channel / 2.0}]
  place_fixed [lindex $low 0] [snap $x $snap_x] $merge_y MY
  set high_orientation [expr {($slice + 4) in $merge_east_facing ? "MY" : "R0"}]
  place_fixed [lindex $high 0] [snap [expr {$x + $merge_width + $merge_channel}] $snap_x] $merge_y $high_orientation
}
# The mask macro stands between the backs of two data macros. Centred there, its pins faced a slot of 3.7 um,
# and detailed routing left violations along it after global routing had overflowed there (runs 018 and 020),
# so it stands against the western data macro at the halos' distance and faces east, where the whole rest of
# the space is left to its pins.
set mask [macros_of $merge_master $merge_mask_regexp]
if {[llength $mask] != 1} {
  error "expected one merge mask macro matching $merge_mask_regexp, found {$mask}"
}
set west_edge $core_x
dict for {slice names} $data_macros {
  set right [microns [[[$block findInst [lindex $names 0]] getBBox] xMax]]
  if {$right <= $die_centre_x && $right > $west_edge} {
    set west_edge $right
  }
}
place_fixed [lindex $mask 0] [snap [expr {$west_edge + 2 * $macro_halo}] $snap_x ceil] $merge_y MY

# room for the wide-share change
# The presence decode of the filter control is placed in the middle of the centre band, above the merge macros.
# A region there is held to a lower density, so that the 300 cells of the next stepping's change find free
# sites beside it. Its area keeps that many average cells free against the placement density.
set band_low [expr {$merge_y + [microns [[$db findMaster $merge_master] getHeight]] + $macro_halo}]
set band_high [expr {[dict get $row_y 0] - $macro_halo}]
set room_area [expr {$eco_cells * $cell_area / $cell_count / ($place_density - $eco_room_density)}]
set room_height [expr {min(sqrt($room_area), $band_high - $band_low)}]
set room_width [expr {$room_area / $room_height}]
set room_y [expr {($band_low + $band_high - $room_height) / 2}]
set room_x [expr {$die_centre_x - $room_width / 2}]
create_blockage -region [list $room_x $room_y [expr {$room_x + $room_width}] [expr {$room_y + $room_height}]] \
  -max_density [expr {round(100 * $eco_room_density)}]
puts [format "room for the change: %.1f x %.1f um at (%.1f, %.1f), density at most %.0f%%" \
  $room_width $room_height $room_x $room_y [expr {100 * $eco_room_density}]]

# narrow rows
# A row piece narrower than a strap pair (half the strap pitch and one strap width) lacks one of the nets, and
# the grid generator feeds it with an extra strap that breaks the M9 spacing to its neighbours. The slots
# beside the merge mask macro are such pieces, so rows that narrow are left out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$strap_pitch / 2 + $strap_width}]

# macro checks
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set m4_tracks [lrange [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 0 1]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 17} {
  error "expected 17 macros, found [llength $macros]"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  set origin [$inst getLocation]
  if {[lindex $origin 0] % $manufacturing_grid || [lindex $origin 1] % $manufacturing_grid} {
    error "macro [$inst getName] at $origin is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - [lindex $m4_tracks 0]) % ([lindex $m4_tracks 1] - [lindex $m4_tracks 0])} {
        error "macro [$inst getName]: pin [[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
