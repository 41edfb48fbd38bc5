# Floorplan: outline, macros, keep-outs, pins, taps and power grid
source [file dirname [file normalize [info script]]]/load.tcl

read_verilog $::env(NETLIST)
link_design $top_module
read_constraints $::env(SDC_FILES)
check_constraints $layout_dir/reports/floorplan_check_setup.rpt

set block [ord::get_db_block]
set db [ord::get_db]

# standard-cell area of the scan netlist
# Every flop that scan will swap is counted at the scan flop's area, so the outline fits the netlist of the
# placement stage and not the smaller one that synthesis wrote.
set scan_area [expr {[microns [[$db findMaster ${scan_master}_ASAP7_75t_R] getWidth]] * \
                     [microns [[$db findMaster ${scan_master}_ASAP7_75t_R] getHeight]]}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set swapped_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  regsub {_ASAP7_75t_.*$} [$master getName] {} base
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$base in $scan_swap_masters} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr swapped_flops
    incr cell_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "standard cells %.0f um2 with %d scan flops, macros %.0f um2" $cell_area $swapped_flops $macro_area]

# outline
# The height is set by the two macro rows and the centre band between them. The width is the one frozen with
# the RTL, which gave the netlist of that day 56% utilization, so a later netlist moves only the utilization,
# within its band, and the die stays within its limit. What is left beside the two bank pairs of a row is
# shared equally by the west strip, the gap between the pairs and the east strip.
set filter_width [microns [[$db findMaster $filter_master] getWidth]]
set filter_height [microns [[$db findMaster $filter_master] getHeight]]
set pair_width [expr {2 * $filter_width + $filter_channel}]
set core_height [expr {2 * $filter_height + $centre_band}]
set core_width [expr {max(2 * $pair_width + 3 * $strip_least, $frozen_core_width)}]
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > $utilization_band} {
  error "utilization [format %.3f $utilization] is outside $core_utilization +- $utilization_band"
}

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/taps.tcl

source $flow_dir/pdn.tcl

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
