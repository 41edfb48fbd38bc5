# Wide-share ECO: the patch from the new netlist, copied into the base's final database and routed
source [file dirname [file normalize [info script]]]/corners.tcl
source [file dirname [file dirname [file normalize [info script]]]]/tools/eco_hooks.tcl

read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set reports $layout_dir/reports
# The patch's own eco_cells list takes the name of the settings' cell limit.
set cell_limit $eco_cells
source $::env(ECO_PATCH)

set physical_cells [concat [list $tap_master] $decap_cells $filler_cells]
proc physical {inst} {
  global physical_cells
  return [expr {[[$inst getMaster] getName] in $physical_cells}]
}

proc register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# Names come as the netlist writes them. The database keeps the brackets of flattened names escaped, and bus
# bits plain.
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Port nets are kept from change, so that every port meets its own buffer first. The patch must take the
# buffer's other side.
proc attach {iterm net} {
  if {[$net isDoNotTouch]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] would load [$net getName], which is kept from change"
  }
  $iterm connect $net
}

# A violation is a layer and a box in microns, as the router's report gives them.
proc read_violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set found {}
  foreach {match x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend found [list $layer $x1 $y1 $x2 $y2]
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nets at the pins over their slew or load limit, from a report of report_check_types
proc electrical_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    foreach candidate [list $inst_name [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
      set inst [[ord::get_db_block] findInst $candidate]
      if {$inst ne "NULL"} {
        break
      }
    }
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin in $report"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# base as read
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# routing as in the routing stage
set top_signal [lindex $signal_layers end]
set_routing_layers -signal $bottom_signal_layer-$top_signal -clock $bottom_clock_layer-$top_signal
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental -allow_congestion

# router violations of the base, by the same check as after the change
check_routing $reports/eco_base_drc.rpt $bottom_signal_layer $top_signal

# timing before the change, on the same global routes as after it
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/eco_base_setup.rpt
report_tns -digits 1 > $reports/eco_base_tns.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 > $reports/eco_base_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_base_electrical.rpt
set base_electrical_nets [electrical_nets $reports/eco_base_electrical.rpt]

# patch
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Substituted base nets lose their old driver.
set sweep {}
foreach row $eco_unhooked {
  set net [find_net [lindex $row 0]]
  set driver [driver_of $net]
  lappend sweep [$driver getInst]
  $driver disconnect
  touch $net
}

foreach row $eco_nets {
  odb::dbNet_create $block [lindex $row 0]
}

set eco_flops {}
foreach row $eco_cells {
  lassign $row name master
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind suffix] && $kind in $scan_swap_masters} {
    set master $scan_master$suffix
  }
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "no master $master for $name"
  }
  set inst [odb::dbInst_create $block $library_cell [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  if {[register $inst]} {
    lappend eco_flops $inst
  }
}

foreach row $eco_connections {
  lassign $row name pin kind net_name
  set net [find_net $net_name]
  attach [[find_inst $name] findITerm $pin] $net
  touch $net
}

foreach row $eco_merged {
  lassign $row from to
  set from_net [find_net $from]
  set to_net [find_net $to]
  foreach iterm [$from_net getITerms] {
    $iterm disconnect
    attach $iterm $to_net
  }
  foreach bterm [$from_net getBTerms] {
    $bterm disconnect
    $bterm connect $to_net
  }
  touch $to_net
  dict unset touched [$from_net getName]
  odb::dbNet_destroy $from_net
}

foreach row $eco_reconnections {
  lassign $row name pin kind net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend sweep [[driver_of $old] getInst]
  }
  $iterm disconnect
  set net [find_net $net_name]
  attach $iterm $net
  touch $net
}

# dead logic
# Base cells that lost their loads to the patch stay in place, unloaded, because the frozen placement check
# allows no base cell to go. Only their count is kept.
set unloaded {}
foreach inst [lsort -unique $sweep] {
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [physical $inst] || [register $inst]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      set live 1
    }
  }
  if {!$live} {
    lappend unloaded [$inst getName]
  }
}
puts "base cells left without loads: [llength $unloaded]"

# A base register whose RTL name a new register takes, and which the patch leaves without loads but scan and dead
# base cells, is renamed, so
# that the netlist holds one register of each RTL name. The patched synthesis gave write_wait a reset once it had
# an input, so the patch brought a new flop of that name while the base's, with its input tied low, lost its
# loads. With both in the netlist, sign-off's rtl check paired the RTL register with the wrong one (run 041).
proc dead_cell {inst depth} {
  if {[register $inst] || $depth == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [loads_of [$iterm getNet]] {
      if {![dead_cell [$load getInst] [expr {$depth - 1}]]} {
        return 0
      }
    }
  }
  return 1
}
set renamed_registers {}
foreach inst $eco_flops {
  regsub {\$.*$} [$inst getName] {} rtl_name
  foreach base [$block getInsts] {
    if {$base eq $inst || ![dict exists $base_places [$base getName]] || ![register $base]} {
      continue
    }
    regsub {\$.*$} [$base getName] {} base_rtl_name
    if {$base_rtl_name ne $rtl_name} {
      continue
    }
    set live_loads {}
    foreach iterm [$base getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [loads_of [$iterm getNet]] {
        if {[[$load getMTerm] getName] ne "SI" && ![dead_cell [$load getInst] 6]} {
          lappend live_loads [[$load getInst] getName]
        }
      }
    }
    set old_name [$base getName]
    $base rename [string map [list $base_rtl_name ${base_rtl_name}_unused] $old_name]
    dict set base_places [$base getName] [dict get $base_places $old_name]
    dict unset base_places $old_name
    lappend renamed_registers "$old_name to [$base getName] (live loads: [llength $live_loads])"
  }
}
puts "base registers renamed: [llength $renamed_registers] [join $renamed_registers {, }]"

# placement of the new cells
# Each new cell goes to the weighted mean of the drivers of its inputs and the loads of its output. A pin of a net
# with k loads weighs 1/k, so that a wide net such as the configuration bit's pulls no cell off its path, and a
# chain of new cells spreads along the path between its base ends. The passes run until no cell moves by more
# than a micron: with a fixed four passes and equal weights, the cells stood at centroids tens of microns from
# their paths and each drove 6 to 18 fF of wire (run 031). A new flop weighs only the drivers of its inputs,
# because its data and enable come late in the cycle from base logic while its output has the whole cycle: placed
# between both sides, the configuration bit's register of run 036 stood 42 um from the enable that it shares with
# the base's configuration registers, and the buffers that repair put on that base net cost 220 ps. A new flop
# whose output goes to more than four loads weighs them too, though: on the base of run 043 the configuration
# bit stood beside the inbound port, its output ran to the tracker's evict holds with 52 fF and an 816 ps edge,
# and repair put 279 buffers on the patch's nets, which found no room nearer than 118 um.
set eco_flop_fanout 4
set new_cells {}
foreach row $eco_cells {
  lappend new_cells [find_inst [string map {[ \\[ ] \\]} [lindex $row 0]]]
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set target [dict create]
set dbu [$block getDefUnits]
for {set pass 0} {$pass < 100} {incr pass} {
  set largest 0
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {[$iterm isOutputSignal] && [register $inst] && [llength [loads_of $net]] <= $eco_flop_fanout} {
        continue
      }
      set loads [expr {max(1, [llength [loads_of $net]])}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])
            || ([$iterm isOutputSignal] && ![$other isInputSignal])} {
          continue
        }
        if {[dict exists $target [$neighbour getName]]} {
          lassign [dict get $target [$neighbour getName]] x y
        } elseif {[dict exists $new_names [$neighbour getName]]} {
          continue
        } elseif {[dict exists $base_places [$neighbour getName]]} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        set weight [expr {1.0 / $loads}]
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_w [expr {$sum_w + $weight}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set weight [expr {1.0 / $loads}]
        set sum_x [expr {$sum_x + $weight * ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + $weight * ([$box yMin] + [$box yMax]) / 2}]
        set sum_w [expr {$sum_w + $weight}]
      }
    }
    if {$sum_w > 0} {
      set x [expr {int($sum_x / $sum_w)}]
      set y [expr {int($sum_y / $sum_w)}]
      if {[dict exists $target [$inst getName]]} {
        lassign [dict get $target [$inst getName]] old_x old_y
        set largest [expr {max($largest, abs($x - $old_x) + abs($y - $old_y))}]
      } else {
        set largest [expr {max($largest, 1000 * $dbu)}]
      }
      dict set target [$inst getName] [list $x $y]
    }
  }
  if {$largest < $dbu} {
    break
  }
}
puts "placement of the new cells: [expr {$pass + 1}] passes, last move [format %.2f [expr {double($largest) / $dbu}]] um"

# A new cell's input on a wide base net weighs little in the placement above, so the cell can stand far from the
# net and drag it across the die. On the base of run 043 the patch's AO33 of write_wait's reset took the
# synchronous reset from a net of 32 loads within 10 um of each other in the south-west corner while the cell
# stood by the tracker, and repair turned that net into a chain of eleven buffers that cost 510 ps once routed.
# Such an input takes instead the copy of its signal nearest to the cell: the nets that the same source reaches
# through buffers and inverters alone, with the same polarity. It moves only to a copy at least 10 um nearer.
proc same_signal_nets {net} {
  # up to the source, through buffers and inverters
  set parity 0
  set root $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $root]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
      break
    }
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    }
    set root $input
  }
  # down from the source, keeping the nets of the wanted polarity
  set found {}
  set frontier [list [list $root 0]]
  set seen [dict create]
  while {[llength $frontier] > 0 && [dict size $seen] < 4000} {
    set next {}
    foreach entry $frontier {
      lassign $entry candidate candidate_parity
      if {[dict exists $seen [$candidate getName]]} {
        continue
      }
      dict set seen [$candidate getName] 1
      if {$candidate_parity == $parity} {
        lappend found $candidate
      }
      foreach load [loads_of $candidate] {
        set master [[[$load getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {[string match INV* $master] ? 1 - $candidate_parity : $candidate_parity}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
proc distance_to_net {net x y} {
  global base_places new_names
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]] || ![dict exists $base_places [$inst getName]]} {
      continue
    }
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set copies_taken 0
foreach inst $new_cells {
  if {![dict exists $target [$inst getName]] || [register $inst]} {
    continue
  }
  lassign [dict get $target [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]]} {
      continue
    }
    set here [distance_to_net $net $x $y]
    set best $net
    set best_distance $here
    foreach candidate [same_signal_nets $net] {
      if {[$candidate isDoNotTouch]} {
        continue
      }
      set distance [distance_to_net $candidate $x $y]
      if {$distance >= 0 && ($best_distance < 0 || $distance < $best_distance)} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net && $here - $best_distance >= 10 * $dbu} {
      $iterm disconnect
      attach $iterm $best
      touch $best
      incr copies_taken
      puts "[$inst getName]/[[$iterm getMTerm] getName]: [$net getName] at [format %.1f [expr {double($here) / $dbu}]] um\
        to [$best getName] at [format %.1f [expr {double($best_distance) / $dbu}]] um"
    }
  }
}
puts "inputs moved to a nearer copy of their signal: $copies_taken"

# Filler and decaps by row, for the sites that the new cells take.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {[physical $inst] && [[$inst getMaster] getName] ne $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend spares $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $spares] {
  dict set spares $y [lsort -integer -index 0 [dict get $spares $y]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# A new cell takes a run of neighbouring filler and decaps, the nearest to its place by distance along x and y
# together, and the run is taken out whole and its rest refilled later. Rows are 0.27 um high, so the search
# spans rows within 40 um: a search of ten rows either side sent cells in the dense tracker up to 160 um along
# their row. A run of three or two cell widths, which leaves room for the repair's larger sizes beside the cell,
# is preferred where it lies at most 3 or 1.5 um further than the nearest run of one width.
# Where the rows within 40 um are full, the search goes out to 80 um.
set eco_search_um {40 80}
proc take_sites {inst x y {search_um 40}} {
  global spares row_height block
  set dbu [$block getDefUnits]
  set cell_width [[$inst getMaster] getWidth]
  set reach [expr {int($search_um * $dbu / $row_height)}]
  set row_y [expr {($y / $row_height) * $row_height}]
  set best [dict create 1 {} 2 {} 3 {}]
  for {set step [expr {-$reach}]} {$step <= $reach} {incr step} {
    set candidate_y [expr {$row_y + $step * $row_height}]
    if {![dict exists $spares $candidate_y]} {
      continue
    }
    set dy [expr {abs($candidate_y - $y)}]
    set entries [dict get $spares $candidate_y]
    set count [llength $entries]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $entries $first 0]
      if {abs($start - $x) + $dy > $search_um * $dbu} {
        continue
      }
      set end $start
      set last $first
      set share 0
      while {$last < $count && [lindex $entries $last 0] == $end && $share < 3} {
        set end [expr {$end + [lindex $entries $last 1]}]
        incr last
        set share [expr {($end - $start) / $cell_width}]
        if {$share >= 1} {
          set width [expr {$share * $cell_width}]
          set cost [expr {abs($start + $cell_width / 2 - $x) + $dy}]
          set known [dict get $best [expr {min($share, 3)}]]
          if {$known eq "" || $cost < [lindex $known 0]} {
            dict set best [expr {min($share, 3)}] [list $cost $candidate_y $first $last $start]
          }
        }
      }
    }
  }
  # a run good for more widths also serves fewer
  foreach share {2 1} {
    set wider [dict get $best [expr {$share + 1}]]
    set known [dict get $best $share]
    if {$wider ne "" && ($known eq "" || [lindex $wider 0] < [lindex $known 0])} {
      dict set best $share $wider
    }
  }
  set chosen [dict get $best 1]
  if {$chosen eq ""} {
    return {}
  }
  foreach {share allowance} {2 1.5 3 3.0} {
    set option [dict get $best $share]
    if {$option ne "" && [lindex $option 0] <= [lindex [dict get $best 1] 0] + $allowance * $dbu} {
      set chosen $option
    }
  }
  lassign $chosen cost found_y first last start
  set entries [dict get $spares $found_y]
  set taken 0
  foreach entry [lrange $entries $first [expr {$last - 1}]] {
    odb::dbInst_destroy [lindex $entry 2]
    incr taken
  }
  dict set spares $found_y [lreplace $entries $first [expr {$last - 1}]]
  return [list $start $found_y $taken]
}

set fill_removed 0
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $target $name]} {
    error "new cell $name meets no placed cell"
  }
  lassign [dict get $target $name] x y
  set sites {}
  foreach search_um $eco_search_um {
    set sites [take_sites $inst $x $y $search_um]
    if {[llength $sites]} {
      break
    }
    puts "no free sites for $name within $search_um um of ([format %.2f [expr {double($x) / $dbu}]],\
      [format %.2f [expr {double($y) / $dbu}]]) um"
  }
  if {![llength $sites]} {
    error "no free sites for $name within [lindex $eco_search_um end] um"
  }
  lassign $sites site_x site_y taken
  incr fill_removed $taken
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $site_y} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
}
puts "filler and decaps taken out: $fill_removed"

# clock and scan of the new flops
# Each new flop joins the leaf of the nearest flop that shares its clock in the new netlist (the clock port or
# the same clock gate), and enters that flop's chain just ahead of it, where the chain link comes straight from
# another flop of the same leaf if one does.
foreach row $eco_clock_peers {
  set flop [find_inst [string map {[ \\[ ] \\]} [lindex $row 0]]]
  lassign [centre $flop] x y
  set candidates {}
  foreach name [lrange $row 1 end] {
    set inst [find_inst $name]
    if {![string match ${scan_master}_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] other_x other_y
    lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
  }
  if {[llength $candidates] == 0} {
    error "no scan flop on the clock of [$flop getName]"
  }
  set candidates [lsort -integer -index 0 $candidates]
  set leaf [[[lindex $candidates 0 1] findITerm CLK] getNet]
  set next {}
  foreach entry $candidates {
    set inst [lindex $entry 1]
    if {[[$inst findITerm CLK] getNet] ne $leaf} {
      continue
    }
    set link [[$inst findITerm SI] getNet]
    set source [driver_of $link]
    if {$source ne "NULL" && [[$source getInst] findITerm CLK] ne "NULL"} {
      set source_clock [[[$source getInst] findITerm CLK] getNet]
      if {$source_clock eq $leaf} {
        set next $inst
        break
      }
    }
    if {$next eq ""} {
      set next $inst
    }
  }
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $leaf $link [[$flop findITerm QN] getNet] [[$next findITerm SE] getNet]] {
    touch $net
  }
  puts "[$flop getName]: clock [$leaf getName], chain ahead of [$next getName]"
}

# global routes of the patch
# The new nets get global routes before repair, so that it sees the same wire model as the base's timing above.
# The updates leave the routes of untouched nets alone. Bound by capacity, they rerouted the neighbours of a
# few overfull gcells, and their cut wires gave the detailed router more to mend.
global_route -end_incremental {*}[incremental_route_options]
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/eco_patched_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_patched_paths.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 > $reports/eco_patched_hold_$corner.rpt
}

# repair
# The patch's cells come in synthesis sizes, and some now drive the base's large nets. Slew, load and setup are
# repaired on the new cells alone: the base cells are held, so that none grows over its neighbours.
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
# Every base cell is locked from here until the new cells are legalized, and set back afterwards. With the
# lock only around the legalizer, repair shifted three base cells and 17 filler cells by about 0.3 um.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIXED COVER}} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
# Repair may buffer only the patch's nets and the base nets that it loads. On the global routes the base has
# slew misses of its own (its extracted wires pass), and with every net open repair_design put 189 buffers on
# 84 nets, most of them base nets that the change never touched. A base net that already misses its limit on
# the global routes before the change stays held too, since such misses of the base pass on its extracted wires
# (two nets on the base of run 043). The routed wires are checked after the change, and their misses repaired.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set open [expr {[dict exists $touched [$net getName]] && [$net getName] ni $base_electrical_nets}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SE}} {
      set open 0
    }
  }
  if {!$open} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "nets open to repair: [expr {[llength [$block getNets]] - [llength $held_nets]}]"
set cells_before_repair [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
# Setup repair sizes and swaps pins alone. Its buffers and rebuilt cones took the change past its 300 cells,
# and its last steps may change the clock tree, which stays frozen.
repair_timing -setup -sequence size,swap,vt_swap -skip_last_gasp
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "repair added [expr {[llength [$block getInsts]] - $cells_before_repair}] cells"
# Repair's cells are renamed as the patch's own, so that reports and the final netlist tell them from the base.
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && ![dict exists $new_set [$inst getName]]} {
    $inst rename eco_repair_[incr repair_cells]
    lappend new_cells $inst
    dict set new_set [$inst getName] 1
  }
}

# The legalizer may use any site that filler holds: the filler goes before it and comes back after it, so
# that repair's larger sizes and buffers find room beside the patch. Decaps stay where they are.
set filler_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr filler_removed
  }
}
incr fill_removed $filler_removed
detailed_placement
dict for {name status} $statuses {
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  [$block findInst $name] setPlacementStatus $status
}

# The logic is final here, so its netlist can go to the equivalence check while the router works.
write_verilog -remove_cells $physical_cells $layout_dir/eco_placed.v

# refill and route
filler_placement -prefix ECO_FILLER_ [concat $decap_cells $filler_cells]
check_placement
global_connect
check_supply_pins

set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets rerouted: $rerouted"
file delete $reports/eco_congestion.rpt
global_route -end_incremental {*}[incremental_route_options] -congestion_report_file $reports/eco_congestion.rpt
# A time bound, where one is given, stops the router with its violations left.
set route_seconds [expr {[info exists ::env(ECO_ROUTE_SECONDS)] ? $::env(ECO_ROUTE_SECONDS) : ""}]
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
  -output_drc $reports/eco_drc.rpt -verbose 1 {*}[route_time_options $route_seconds]
set channel [open $reports/eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# Violations left at the time bound lie between nets that the first pass tore up around the change. Four rounds
# follow, each with another seed for the router's choices. The first and third route again in place, as the
# base's repair passes do: the router keeps every sound wire, moves neighbours to make way and routes the faulty
# nets again. The second and fourth take the wires off the signal nets of the violations and route them anew.
# Clock nets keep theirs: the tree is frozen. On the denser base of run 043 the shorts on M6 beside the filter
# and merge macros at x 101 and 130 um moved from pair to pair of nets there, four to nine of them after each of
# four rounds that all tore up.
proc violation_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {unused name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
# the clock tree's nets, from the clock port through its buffers and clock gates
set clock_nets [dict create]
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
puts "clock nets: [dict size $clock_nets]"
proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
proc mend_routes {drc_count} {
  global reports clock_nets bottom_signal_layer top_signal route_seconds
  for {set round 1} {$round <= 4 && $drc_count > 0} {incr round} {
    file copy -force $reports/eco_drc.rpt $reports/eco_drc_round[expr {$round - 1}].rpt
    if {$round % 2 == 1} {
      puts "router round $round: $drc_count violations, routed again in place"
    } else {
      global_route -start_incremental -allow_congestion
      set torn {}
      foreach name [violation_nets $reports/eco_drc.rpt] {
        if {[catch {find_net $name} net] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
          continue
        }
        if {![dict exists $clock_nets [$net getName]]} {
          odb::dbWire_destroy [$net getWire]
          lappend torn $name
        }
      }
      puts "router round $round: $drc_count violations, wires torn up on [llength $torn] nets: [join $torn { }]"
      global_route -end_incremental {*}[incremental_route_options]
    }
    detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
      -output_drc $reports/eco_drc.rpt -or_seed $round -verbose 1 {*}[route_time_options $route_seconds]
    set drc_count [route_violations $reports/eco_drc.rpt]
  }
  # Markers that the rounds leave go to the router's own mending of a routed design, and the check counts again.
  if {$drc_count > 0} {
    puts "router markers left after the rounds: $drc_count"
    mend_route_markers
    check_routing $reports/eco_drc.rpt $bottom_signal_layer $top_signal
    set drc_count [route_violations $reports/eco_drc.rpt]
    puts "router markers after mending: $drc_count"
  }
  return $drc_count
}
set drc_count [mend_routes $drc_count]

# repair on extracted wires
# The global routes read the base's own paths some 85 ps late (run 032: -81.5 ps on them, +3.0 ps extracted),
# so the repair above stops on base paths that it may not change, and a path of the patch can still miss once
# routed. The first ECO layout of run 034 read -68.3 ps at SS into head_op[0] through seven new cells, all LVT,
# and two base nets that the router had moved around the change came out up to 22 ps over the slew limit.
# The routed wires are therefore extracted and repaired by swaps of Vt alone, which keep every footprint, pin
# and wire: setup with SLVT open to every cell off the clock tree, and slew by the drivers of the nets that miss.
# A first version also sized the new cells and buffered the nets that miss, and its reroute left a short in the
# congested channel east of the merge macros after two rounds of the router.
proc extract_routed {spef} {
  global tech platform cut_resistance
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
proc report_extracted {label} {
  global reports
  report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/eco_extracted_${label}_setup.rpt
  report_checks -path_delay min -scenes fast -format slack_only -digits 1 > $reports/eco_extracted_${label}_hold.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/eco_extracted_${label}_paths.rpt
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_extracted_${label}_electrical.rpt
}
set tech [ord::get_db_tech]
extract_routed $layout_dir/eco_route.spef
report_extracted before

set held_cells {}
foreach inst [$block getInsts] {
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      set clock 1
    }
  }
  if {($clock || [register $inst] || [physical $inst]) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
unset_dont_use $dont_use_cells
set_dont_use $critical_dont_use_cells
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp
# The repair's Vt swap may also take a cell of another size with the same footprint, such as BUFx4f for BUFx5
# (run 043), whose pins lie elsewhere under the routed wires. Such a cell goes back to its own size, in the Vt
# that the repair chose.
set size_returns 0
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    continue
  }
  set before [dict get $masters_before [$inst getName]]
  set now [[$inst getMaster] getName]
  if {[regsub {_(SL|L|R)$} $before {}] ne [regsub {_(SL|L|R)$} $now {}] && [regexp {_(SL|L|R)$} $now -> vt]} {
    replace_cell [$inst getName] [regsub {_(SL|L|R)$} $before _$vt]
    incr size_returns
  }
}
puts "cells put back to their own size after the Vt swap: $size_returns"

# The drivers of the nets over their limits take the SLVT cell of the same size. A register may drive such a
# net, since the change can lengthen a base net out of a flop that no size serves better: in run 038 the patch's
# mux loaded a W data flop 93 um away and its output read 339 ps. Its Vt changes like any other driver's, and
# hold is reported after the swaps.
set slew_swaps 0
foreach name [electrical_nets $reports/eco_extracted_before_electrical.rpt] {
  set driver [driver_of [find_net $name]]
  if {$driver eq "NULL" || [dict exists $clock_nets $name]} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set faster [regsub {_(L|R)$} $master {_SL}]
  set held_register [expr {[register $inst] && $inst in $held_cells}]
  if {([$inst isDoNotTouch] && !$held_register) || $faster eq $master} {
    continue
  }
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $faster
  if {$held_register} {
    $inst setDoNotTouch 1
  }
  incr slew_swaps
}
# Where setup still misses after these swaps, a path can be SLVT from end to end but for the register that
# launches it. Run 042's patch loaded the tracker's compare paths, and -0.2 ps stayed into
# u_tracker.predecessor[16] with every gate SLVT. The launching register of each path that misses then takes its
# SLVT cell too, and hold is reported after it.
set register_swaps 0
if {[sta::worst_slack -max] < 0} {
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} cell] || [llength $cell] != 1} {
      continue
    }
    set name [get_full_name $cell]
    set inst "NULL"
    foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        break
      }
    }
    if {$inst eq "NULL"} {
      error "no instance for the register $name"
    }
    set master [[$inst getMaster] getName]
    set faster [regsub {_(L|R)$} $master {_SL}]
    if {![regexp {^(DFF|SDF)} $master] || $faster eq $master} {
      continue
    }
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $faster
    $inst setDoNotTouch 1
    incr register_swaps
  }
}
puts "launching registers swapped to SLVT for setup: $register_swaps"

# The repair weighs each swap against its leakage and stops once the rest looks out of its reach. On a base with
# little slack to spare it stopped at -33.1 ps into u_tracker.victim_blocked[4], a base path of the tracker's
# allocation that the patch loads, with eleven LVT gates on it (run 043). Every gate on the paths that still miss
# then takes its SLVT cell, for up to five rounds, and hold is reported after it.
set path_swaps 0
for {set round 0} {$round < 5 && [sta::worst_slack -max] < 0} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] != 1} {
        continue
      }
      set name [get_full_name $cell]
      set inst "NULL"
      foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
          break
        }
      }
      if {$inst eq "NULL"} {
        error "no instance for the cell $name"
      }
      if {[$inst isDoNotTouch] || [register $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set faster [regsub {_(L|R)$} $master {_SL}]
      if {$faster eq $master} {
        continue
      }
      replace_cell [$inst getName] $faster
      incr swapped
    }
  }
  incr path_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "gates on paths still missing swapped to SLVT: $path_swaps"
unset_dont_use $critical_dont_use_cells
set_dont_use $dont_use_cells
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set vt_swaps 0
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]] && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr vt_swaps
    if {[regsub {_(SL|L|R)$} [dict get $masters_before [$inst getName]] {}] ne [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]} {
      error "[$inst getName] changed from [dict get $masters_before [$inst getName]] to [[$inst getMaster] getName], more than its Vt"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the repair on extracted wires changed the number of cells"
}
puts "swaps of Vt on extracted wires: $vt_swaps, of them $slew_swaps for slew"
report_extracted after

# A net can stay over its limit on a route that the change lengthened: net14666 of run 034 grew from 114 to
# 221 um around the change and read 337 ps at its far load with an SLVT driver. Its driver is then sized up in
# place, into the filler and decaps on its right, to the first buffer or inverter of at least twice its drive,
# and the nets at its pins are routed again. Rerouted alone, that net came back to 112 um; with a BUFx6f in
# place of the BUFx3 it routed clean and met its limit in a trial on run 034's ECO database.
# The larger buffers or inverters of a driver's kind and Vt, in the order in which they are tried: those of at
# least twice its drive, narrowest first, then the others larger than it, widest first. In run 043 two BUFx3
# that drove 2 loads over 84 and 120 um of wire, which the router had lengthened around the change, found no
# room for BUFx6f beside them.
proc wider_drivers {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x(\d+)[a-z]*_(ASAP7_75t_(?:SL|L|R))$} $master unused kind drive suffix]} {
    return {}
  }
  set strong {}
  set weak {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^${kind}x(\\d+)\[a-z\]*_$suffix\$" [$candidate getName] unused size] && $size > $drive} {
        if {$size >= 2 * $drive} {
          lappend strong [list [$candidate getWidth] [$candidate getName]]
        } else {
          lappend weak [list [$candidate getWidth] [$candidate getName]]
        }
      }
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $strong] {
    lappend order [lindex $entry 1]
  }
  foreach entry [lsort -integer -decreasing -index 0 $weak] {
    lappend order [lindex $entry 1]
  }
  return $order
}
# the filler and decaps that a cell grown to WIDTH would cover, or NULL where logic is in the way
proc sites_to_right {inst width} {
  global tap_master
  set box [$inst getBBox]
  set right [expr {[$box xMin] + $width}]
  set covered {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMin] < $right
        && [$other_box xMax] > [$box xMin]} {
      if {![physical $other] || [[$other getMaster] getName] eq $tap_master} {
        return NULL
      }
      lappend covered $other
    }
  }
  if {$right > [[[ord::get_db_block] getCoreArea] xMax]} {
    return NULL
  }
  return $covered
}
# A path can also miss on an inverter or buffer that the patch loads beyond its size: in run 043 two INVx1 of the
# base, with patch cells added to their loads, drove 180 and 223 ps edges on the lookup launch's enable path.
# Such drivers on paths that still miss, with edges of 150 ps or more, are sized up in the same way.
set slew_nets [electrical_nets $reports/eco_extracted_after_electrical.rpt]
# Sign-off extracts the wires anew and can read a slew above this extraction's: in run 043 a pin that read 316 ps
# here read 333 ps there, against the cells' limit of 320 ps. Nets with a pin of a cell above 304 ps count too.
set eco_slew_near 304
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $eco_slew_near} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst "NULL"
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend slew_nets [[$iterm getNet] getName]
  }
}
set slow_nets {}
if {[sta::worst_slack -max] < 0} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 150} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1 && [regexp {^(BUF|INV)x} [get_property $cell ref_name]]} {
        lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
}
set slow_nets [lsort -unique $slow_nets]
puts "nets with slow edges on paths that miss: [llength $slow_nets]"
set sized {}
set sized_nets {}
set slew_nets [lsort -unique [concat $slew_nets $slow_nets]]
if {[llength $slew_nets] > 0} {
  global_route -start_incremental -allow_congestion
  unset_dont_use $critical_dont_use_cells
  foreach name $slew_nets {
    set net [find_net $name]
    if {[dict exists $clock_nets $name]} {
      continue
    }
    set driver [driver_of $net]
    set master ""
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
      set reason "no driver that may change"
    } else {
      set inst [$driver getInst]
      set masters [wider_drivers $inst]
      set reason "no larger buffer or inverter for [$inst getName] ([[$inst getMaster] getName])"
      foreach candidate $masters {
        set covered [sites_to_right $inst [[[ord::get_db] findMaster $candidate] getWidth]]
        if {$covered ne "NULL"} {
          set master $candidate
          break
        }
      }
      if {[llength $masters] && $master eq ""} {
        set reason "no free sites beside [$inst getName] for any of $masters"
      }
    }
    if {$master eq ""} {
      # The net is routed again on its own instead: in run 043 the nets of the three pins over the limit at
      # sign-off had grown by 15 to 37 um over their base routes, around the change.
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend sized_nets $name
      }
      puts "slew on $name: $reason; routed again"
      continue
    }
    # Filler that the stage placed itself is not a base cell, so only the base's own counts as taken out.
    foreach other $covered {
      if {[dict exists $base_places [$other getName]]} {
        incr fill_removed
      }
      odb::dbInst_destroy $other
    }
    puts "slew on $name: [$inst getName] from [[$inst getMaster] getName] to $master"
    replace_cell [$inst getName] $master
    lappend sized [$inst getName]
    foreach iterm [$inst getITerms] {
      set other_net [$iterm getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && [$other_net getWire] ne "NULL"
          && ![dict exists $clock_nets [$other_net getName]]} {
        odb::dbWire_destroy [$other_net getWire]
        lappend sized_nets [$other_net getName]
      }
    }
  }
  set_dont_use $critical_dont_use_cells
  if {[llength $sized] > 0} {
    filler_placement -prefix ECO_FILLER_ [concat $decap_cells $filler_cells]
    check_placement
    global_connect
  }
  global_route -end_incremental {*}[incremental_route_options]
  if {[llength $sized_nets] > 0} {
    detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
      -output_drc $reports/eco_drc.rpt -verbose 1 {*}[route_time_options $route_seconds]
    set drc_count [mend_routes [route_violations $reports/eco_drc.rpt]]
    extract_routed $layout_dir/eco_route.spef
  }
}
puts "drivers sized up for slew or slow edges: [llength $sized], nets routed again: [join $sized_nets { }]"
report_extracted sized

# The wires are checked once more, since extraction can drop the router's patches, and mended where needed.
check_routing $reports/eco_drc.rpt $bottom_signal_layer $top_signal
set drc_count [route_violations $reports/eco_drc.rpt]
puts "router violations after extraction: $drc_count"
if {$drc_count > 0} {
  detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal \
    -output_drc $reports/eco_drc.rpt -verbose 1 {*}[route_time_options $route_seconds]
  set drc_count [mend_routes [route_violations $reports/eco_drc.rpt]]
}

# The base carries violations of its own that the router cannot clear either. Only those that lie more than
# a micron from every violation of the base on the same layer count against the change.
set base_violations [read_violations $reports/eco_base_drc.rpt]
set new_violations 0
foreach violation [read_violations $reports/eco_drc.rpt] {
  lassign $violation layer x1 y1 x2 y2
  set near 0
  foreach other $base_violations {
    lassign $other other_layer ox1 oy1 ox2 oy2
    if {$other_layer eq $layer && $ox1 - 1 <= $x2 && $x1 <= $ox2 + 1 && $oy1 - 1 <= $y2 && $y1 <= $oy2 + 1} {
      set near 1
      break
    }
  }
  if {!$near} {
    incr new_violations
  }
}

# every row filled
filler_placement -prefix ECO_FILLER_ $filler_cells
check_placement
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# counts
# A base cell counts as moved when its location or orientation changed. Filler and decaps are counted apart,
# because sign-off's frozen placement check passes over all of them.
set added 0
set moved {}
set physical_moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    if {![physical $inst]} {
      incr added
    }
  } elseif {[dict get $base_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    set entry [list $name {*}[dict get $base_places $name] [$inst getLocation] [$inst getOrient]]
    if {[physical $inst]} {
      lappend physical_moved $entry
    } else {
      lappend moved $entry
    }
  }
}
set missing 0
dict for {name place} $base_places {
  if {[$block findInst $name] eq "NULL"} {
    incr missing
  }
}
set channel [open $reports/eco_moved.rpt w]
foreach entry [concat $moved $physical_moved] {
  puts $channel [join $entry "  "]
}
close $channel
set filler_added 0
foreach inst [$block getInsts] {
  if {[physical $inst] && ![dict exists $base_places [$inst getName]]} {
    incr filler_added
  }
}

# timing after the change, on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 > $reports/eco_hold_$corner.rpt
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 > $reports/eco_setup_$corner.rpt
}
report_tns -digits 1 > $reports/eco_tns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

set channel [open $reports/eco_summary.rpt w]
puts $channel "logic cells added $added, of them flops [llength $eco_flops]"
puts $channel "base cells left without loads [llength $unloaded]"
puts $channel "cells moved [llength $moved], filler and decaps moved [llength $physical_moved]"
puts $channel "filler and decaps taken out $fill_removed, put in $filler_added, base cells gone $missing"
puts $channel "nets rerouted $rerouted"
puts $channel "detailed route violations $drc_count, of them $new_violations away from the base's [llength $base_violations]"
puts $channel "setup at slow before: [string trim [exec cat $reports/eco_base_setup.rpt]], [string trim [exec cat $reports/eco_base_tns.rpt]]"
foreach corner {slow fast} {
  puts $channel "hold at $corner before: [string trim [exec cat $reports/eco_base_hold_$corner.rpt]]"
}
puts $channel "setup at slow after: [string trim [exec cat $reports/eco_setup_slow.rpt]], [string trim [exec cat $reports/eco_tns.rpt]]"
puts $channel "setup at fast after: [string trim [exec cat $reports/eco_setup_fast.rpt]]"
foreach corner {slow fast} {
  puts $channel "hold at $corner after: [string trim [exec cat $reports/eco_hold_$corner.rpt]]"
}
puts $channel "swaps of Vt on extracted wires $vt_swaps, of them $slew_swaps for slew, $register_swaps of launching registers\
  and $path_swaps on paths still missing"
puts $channel "drivers sized up for slew [llength $sized]: [join $sized { }]"
foreach label {before after sized} {
  puts $channel "setup at slow extracted $label them: [string trim [exec cat $reports/eco_extracted_${label}_setup.rpt]]"
  puts $channel "hold at fast extracted $label them: [string trim [exec cat $reports/eco_extracted_${label}_hold.rpt]]"
  puts $channel "nets over their slew or load limit $label them: [llength [electrical_nets $reports/eco_extracted_${label}_electrical.rpt]]"
}
puts $channel "instances before [dict size $base_places], after [llength [$block getInsts]]"
close $channel
puts [exec cat $reports/eco_summary.rpt]

# The database and DEF are written before any parasitic extraction, which drops the router's patches.
write_db $layout_dir/6_final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_cells $layout_dir/final.v

# The outputs are kept for a look at a failed stage, which still fails the make.
if {$added > $cell_limit} {
  error "the change added $added cells, over the $cell_limit allowed"
}
if {$new_violations > 0} {
  error "$new_violations detailed route violations away from those of the base, see $reports/eco_drc.rpt"
}
if {$missing != $fill_removed} {
  error "$missing base cells are gone, but only $fill_removed filler and decaps were taken out"
}
if {[llength $moved] + [llength $physical_moved] > 0} {
  error "[llength $moved] base cells and [llength $physical_moved] filler or decaps moved, see $reports/eco_moved.rpt"
}

