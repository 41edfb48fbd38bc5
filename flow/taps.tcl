# Taps on every row segment, short rows beside the macros and the room included
set tap [$db findMaster $tap_master]

# taps out of the low-density room
# The placement check fails a fixed cell under any blockage, the partial one of the room included. The taps on
# either side of the room still lie within the rule of its rows.
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq $tap && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
    }
  }
}

# taps where rows have none
# Every point of a row must lie within the tap rule of a tap in the same row, which covers both of its wells.
# Walking each stretch that breaks the rule, a tap goes as far on as the rule allows, and short of any
# blockage that it would fall in.
set rule [dbu $tap_rule]
set added_taps 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set positions {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend positions $x
      }
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      lappend blocked [list [$area xMin] [$area xMax]]
    }
  }
  set points [concat [list [expr {[$box xMin] - $rule}]] [lsort -integer $positions] [list [expr {[$box xMax] + $rule}]]]
  foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
    set x $left
    while {$right - $x > 2 * $rule} {
      set next [expr {min($x + 2 * $rule, [$box xMax]) - [$tap getWidth] / 2}]
      foreach span $blocked {
        if {$next + [$tap getWidth] / 2 > [lindex $span 0] && $next - [$tap getWidth] / 2 < [lindex $span 1]} {
          set next [expr {[lindex $span 0] - [$tap getWidth]}]
        }
      }
      set location [expr {[$box xMin] + (($next - [$tap getWidth] / 2 - [$box xMin]) / $site) * $site}]
      if {$location + [$tap getWidth] / 2 <= $x || $location < [$box xMin]} {
        error "no place for a tap in row [$row getName] near [microns $x] um"
      }
      set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added_taps]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $location [$box yMin]
      $inst setPlacementStatus LOCKED
      set x [expr {$location + [$tap getWidth] / 2}]
    }
  }
}
puts "added $added_taps taps where rows had none within $tap_rule um"
