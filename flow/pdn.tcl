# Power grid: M1 and M2 rails, a mesh of M8 and M9 straps inside a ring, via stacks down to the rails and the macros' M4 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform's RC deck gives M8 and M9 no resistance, which stops any drop analysis of this grid. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# standard cells
# VDD and VSS straps alternate at half the pitch, so every row segment between macros lies under at least one
# strap of each net. The narrowest are the gaps between the bank pairs, whose width follows the outline (4.3 um
# inside the keep-outs at a core of 184.5 um), and a strap pair at half the pitch needs 4.24 um. The pattern is
# centred on the core, so the end strips get both nets too.
# The stacks down to the rails keep M3 to M7 at their least width, so that they take few signal tracks.
# M8 straps run across the M9 straps, so that a strap that no bump reaches is fed along M8 from its neighbours.
# M8 runs along the rails, so an M8 strap laid over a rail hides that rail from every M9 strap above it, and the
# rail's stacks are dropped. The straps therefore lie midway between two rails, narrow enough to clear the
# stacks' M8 pads on either side, and we make up for their width with their number.
proc strap_offset {length} {
  global strap_pitch strap_width
  set pairs [expr {int(($length - $strap_pitch / 2 - $strap_width) / $strap_pitch) + 1}]
  set span [expr {($pairs - 1) * $strap_pitch + $strap_pitch / 2 + $strap_width}]
  return [format %.3f [expr {($length - $span) / 2}]]
}
# The west strip, the gap between the bank pairs and the east strip of each macro row hold one M9 strap of VDD,
# and the east strips one of VSS too, that no bump reaches and no M8 strap ties to the macro grids. Fed from
# the centre band alone, the north gap read 119 mV in run 042, with 1.9 mA along 84 um of one strap. A ring in
# the core margin joins the outer ends of all the straps, and the M8 straps of the end strips, so that every
# strip is fed from both ends.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_ring -grid core -layers [list $mesh_layer $strap_layer] -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [strap_offset $core_width] -extend_to_core_ring
add_pdn_stripe -grid core -layer $mesh_layer -width $mesh_width -pitch $mesh_pitch -offset [expr {$row_height / 2}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer] -max_columns 2 {*}[via_stack_options {M3 M4 M5 M6 M7 M8}]
add_pdn_connect -grid core -layers [list $mesh_layer $strap_layer] -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]

# macros
# The macro grids keep their margin to a hair over the outline. With the placement halo as their margin, the
# core straps that pass within 1.08 um of data macros 4 and 6 were cut beside them and replaced by extra straps
# in the merge channels, which broke the M9 spacing and put a third column of via stacks along the pin edges.
# Over a macro the M8 straps lie midway between its M4 supply lines, as they do between the rails, so each macro
# has its own grid with the offset and pitch of its own lines.
proc supply_line_gap {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  return [list [microns [expr {[lindex $centres 0] + $pitch / 2}]] [microns $pitch]]
}
foreach {grid master width} [list filter_macros $filter_master $filter_mesh_width \
                                  merge_macros $merge_master $merge_mesh_width] {
  lassign [supply_line_gap $master] offset line_pitch
  define_pdn_grid -name $grid -macro -cells [list $master] -voltage_domains CORE \
    -halo [lrepeat 4 $macro_grid_halo]
  add_pdn_stripe -grid $grid -layer $mesh_layer -width $width -pitch [expr {2 * $line_pitch}] -offset $offset
  add_pdn_connect -grid $grid -layers [list M4 $strap_layer] -max_columns 2 {*}[via_stack_options {M5 M6 M7 M8}]
  add_pdn_connect -grid $grid -layers [list $mesh_layer $strap_layer] \
    -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]
}

# The grid generator drops the row segments that no strap pair reaches, so the row area is counted before
# and after it.
proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}
set rows_before [row_area]
pdngen
set rows_lost [expr {1.0 - [row_area] / $rows_before}]
puts [format "rows lost to the grid: %.2f%%" [expr {100 * $rows_lost}]]
if {$rows_lost > $grid_row_loss} {
  error [format "the grid left %.1f%% of the row area without supply, over %.1f%%" \
    [expr {100 * $rows_lost}] [expr {100 * $grid_row_loss}]]
}
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
