# Density by region and by bin, and a global route estimate of congestion

# Row area and cell area in each 10 um bin
set bin 10.0
set cells [dict create]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [microns [$box dy]]
  set line [expr {int([microns [$box yMin]] / $bin)}]
  set x [microns [$box xMin]]
  while {$x < [microns [$box xMax]]} {
    set column [expr {int($x / $bin)}]
    set next [expr {min(($column + 1) * $bin, [microns [$box xMax]])}]
    set before [expr {[dict exists $rows "$column $line"] ? [dict get $rows "$column $line"] : 0.0}]
    dict set rows "$column $line" [expr {$before + ($next - $x) * $height}]
    set x $next
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int(([microns [$box xMin]] + [microns [$box xMax]]) / 2 / $bin)}] [expr {int([microns [$box yMin]] / $bin)}]"
  set before [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0.0}]
  dict set cells $key [expr {$before + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# regions of the floorplan, from the macro rows
set filter_bottom {}
set filter_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $filter_master} {
    lappend filter_bottom [microns [[$inst getBBox] yMin]]
    lappend filter_top [microns [[$inst getBBox] yMax]]
  }
}
set band_low [lindex [lsort -real $filter_top] 0]
set band_high [lindex [lsort -real $filter_bottom] end]
set report [open $reports/place_density.rpt w]
puts $report [format "centre band y %.1f to %.1f um" $band_low $band_high]
foreach {region low high} [list "south row" 0 $band_low "centre band" $band_low $band_high "north row" $band_high 1e9] {
  set cell_area 0.0
  set row_area 0.0
  dict for {key area} $rows {
    set y [expr {([lindex $key 1] + 0.5) * $bin}]
    if {$y >= $low && $y < $high} {
      set row_area [expr {$row_area + $area}]
      if {[dict exists $cells $key]} {
        set cell_area [expr {$cell_area + [dict get $cells $key]}]
      }
    }
  }
  puts $report [format "%-12s cells %8.1f um2  rows %8.1f um2  density %5.1f%%" $region $cell_area $row_area \
    [expr {100 * $cell_area / max($row_area, 1)}]]
}

# densest bins with at least a quarter of a bin of rows
set bins {}
dict for {key area} $rows {
  if {$area > $bin * $bin / 4 && [dict exists $cells $key]} {
    lappend bins [list [expr {[dict get $cells $key] / $area}] $key]
  }
}
puts $report "densest bins (lower left in um, density)"
foreach entry [lrange [lsort -real -decreasing -index 0 $bins] 0 19] {
  lassign [lindex $entry 1] column line
  puts $report [format "  %6.1f %6.1f  %5.1f%%" [expr {$column * $bin}] [expr {$line * $bin}] [expr {100 * [lindex $entry 0]}]]
}
close $report
puts [exec cat $reports/place_density.rpt]

# congestion
# M1 carries only the cells' pins, so routing starts on M2. These routes only estimate congestion: the stage's
# DEF is already written, and they are not timed, which halves their run time.
set top_signal [lindex $signal_layers end]
set_routing_layers -signal M2-$top_signal -clock M4-$top_signal
set_global_routing_layer_adjustment M2-$top_signal 0.25
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $reports/place_congestion.rpt
