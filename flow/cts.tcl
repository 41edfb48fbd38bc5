# Clock tree, then setup and hold repair at the slow and fast corners
source [file dirname [file normalize [info script]]]/corners.tcl

read_db $layout_dir/3_place.odb
read_constraints $::env(SDC_FILES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $layout_dir/reports

# Midway between the early and late arrival of the rising clock at a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at SS at the drivers of the tree nets, or at a list of pins
proc tree_arrivals {tree_nets} {
  set arrivals {}
  dict for {net place} $tree_nets {
    dict set arrivals $net [mean [clock_arrival [get_pins [lindex $place 2]] slow]]
  }
  return $arrivals
}

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [mean [clock_arrival $pin slow]]
  }
  return [mean $arrivals]
}

# Branch buffer of a macro moved onto a tree net, beside the net's driver
proc join_branch {branch net place} {
  set input [$branch findITerm A]
  $input disconnect
  $input connect $net
  $branch setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
  $branch setPlacementStatus PLACED
}

# SRAM clock pins off the tree
# The macros are clocked ahead of their input registers, which the tree builder would not do for sinks of its
# own, so their clock pins are taken off the clock net here and joined to the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
set macro_insts {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    dict lappend macro_clock_pins $name [[$iterm getMTerm] getName]
    dict set macro_insts $name $inst
    $iterm disconnect
  }
}
puts "[dict size $macro_clock_pins] macros off the clock tree"

# register tree
clock_tree_synthesis -buf_list $clock_buffers {*}[clock_tree_options $clock_max_skew]
estimate_parasitics -placement

# ungated nets of the tree, with their drivers' places
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lassign [$output getAvgXY] found x y
        dict set tree_nets [$output getNet] \
          [list [microns $x] [microns $y] [$inst getName]/[[$output getMTerm] getName]]
        lappend pending [$output getNet]
      }
    }
  }
}
puts "[dict size $tree_nets] ungated nets in the tree"

# registers by clock pin, macros left out
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $macro_clock_pins $cell]} {
    dict set register_clock_pins $cell $pin
  }
}

# SRAM clock pins on the register tree
# A macro clock pin loads its net like fifty register clock pins, so every macro gets a buffer of its own beside
# the pin. A branch buffer beside the driver of the chosen tree net drives the long wire to it. Hung straight on a
# tree net, that wire slowed every register behind the net, by up to 30 ps in the north-west.
set macro_feeds {}
set macro_places {}
set macro_buffers {}
set macro_branches {}
dict for {name mterms} $macro_clock_pins {
  set inst [dict get $macro_insts $name]
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set register [get_full_name $cell]
    if {[dict exists $register_clock_pins $register]} {
      lappend pins [dict get $register_clock_pins $register]
    }
  }
  if {[llength $pins] == 0} {
    error "no register feeds $name"
  }
  dict set macro_feeds $name $pins

  lassign [[$inst findITerm [lindex $mterms 0]] getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  dict set macro_places $name [list $pin_x $pin_y]
  set nearest ""
  dict for {net place} $tree_nets {
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set loads {}
  foreach mterm $mterms {
    [$inst findITerm $mterm] connect $nearest
    lappend loads [get_pins [$inst getName]/$mterm]
  }
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location [list $pin_x $pin_y] \
    -buffer_name macro_clock -net_name macro_clock]
  set branch [insert_buffer -buffer_cell $macro_branch_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
    -location [lrange [dict get $tree_nets $nearest] 0 1] -buffer_name macro_branch -net_name macro_branch]
  dict set macro_buffers $name [get_full_name $buffer]
  dict set macro_branches $name [$block findInst [get_full_name $branch]]
}
detailed_placement
estimate_parasitics -placement

# The branch wire adds about 0.3 ps a micron at SS to the delay from the tree net to the macro, so the choice is
# made again with the delay measured in the round before, corrected for the change in distance.
set macro_tries {}
foreach round {1 2 3 4} {
  set arrivals [tree_arrivals $tree_nets]
  set macro_joins {}
  dict for {name branch} $macro_branches {
    lassign [dict get $macro_places $name] pin_x pin_y
    set registers [mean_arrival [dict get $macro_feeds $name]]
    set macro_pin [get_pins [[dict get $macro_insts $name] getName]/[lindex [dict get $macro_clock_pins $name] 0]]
    set macro_arrival [mean [clock_arrival $macro_pin slow]]
    set input [$branch findITerm A]
    set joined [$input getNet]
    lassign [dict get $tree_nets $joined] net_x net_y
    set joined_distance [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]
    set delay [expr {$macro_arrival - [dict get $arrivals $joined]}]
    lappend macro_joins [list $name [$joined getName] $joined_distance $registers $macro_arrival]
    if {![dict exists $macro_tries $name] || $joined ni [dict get $macro_tries $name]} {
      dict lappend macro_tries $name $joined
    }

    set misses {}
    dict for {net place} $tree_nets {
      lassign $place net_x net_y
      set distance [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]
      if {$distance <= $macro_clock_reach} {
        set arrival [expr {[dict get $arrivals $net] + $delay + 0.3 * ($distance - $joined_distance)}]
        lappend misses [list [expr {abs($registers - $macro_clock_lead - $arrival)}] $net]
      }
    }
    if {[llength $misses] == 0} {
      error "no tree net within $macro_clock_reach um of the clock pin of $name"
    }
    set misses [lsort -real -index 0 $misses]
    foreach candidate [lrange $misses 0 2] {
      set net [lindex $candidate 1]
      if {$net ni [dict get $macro_tries $name]} {
        dict lappend macro_tries $name $net
      }
    }
    set best [lindex $misses 0 1]
    if {$best ne $joined} {
      join_branch $branch $best [dict get $tree_nets $best]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "round $round"
  foreach join $macro_joins {
    puts [format "  %-48s %-26s %5.1f um, registers %6.1f ps, macro %6.1f ps" {*}$join]
  }
}

# The nets lie 20 to 40 ps apart in arrival, so the nets that came closest in the rounds are timed again with each
# size of the buffer at the pin, and the closest pair is kept.
dict for {name branch} $macro_branches {
  set registers [mean_arrival [dict get $macro_feeds $name]]
  set macro_pin [get_pins [[dict get $macro_insts $name] getName]/[lindex [dict get $macro_clock_pins $name] 0]]
  set buffer [dict get $macro_buffers $name]
  set best ""
  foreach net [dict get $macro_tries $name] {
    join_branch $branch $net [dict get $tree_nets $net]
    estimate_parasitics -placement
    foreach cell $clock_buffers {
      replace_cell $buffer $cell
      set miss [expr {abs($registers - $macro_clock_lead - [mean [clock_arrival $macro_pin slow]])}]
      if {$best eq "" || $miss < $best_miss} {
        set best [list $net $cell]
        set best_miss $miss
      }
    }
  }
  lassign $best net cell
  join_branch $branch $net [dict get $tree_nets $net]
  replace_cell $buffer $cell
}
detailed_placement
estimate_parasitics -placement

set lines {}
dict for {name branch} $macro_branches {
  lassign [dict get $macro_places $name] pin_x pin_y
  set net [[$branch findITerm A] getNet]
  lassign [dict get $tree_nets $net] net_x net_y
  set registers [mean_arrival [dict get $macro_feeds $name]]
  set pin [get_pins [[dict get $macro_insts $name] getName]/[lindex [dict get $macro_clock_pins $name] 0]]
  set arrival [mean [clock_arrival $pin slow]]
  set buffer [[[$block findInst [dict get $macro_buffers $name]] getMaster] getName]
  lappend lines [format "%-44s %-22s %5.1f um %-18s %3d registers at %5.1f ps, macro at %5.1f ps, lead %4.1f ps" \
    $name [$net getName] [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}] $buffer \
    [llength [dict get $macro_feeds $name]] $registers $arrival [expr {$registers - $arrival}]]
}
set channel [open $reports/cts_macro_joins.rpt w]
puts $channel [join $lines \n]
close $channel

source $flow_dir/scan.tcl
order_scan_chains_by_leaf
estimate_parasitics -placement

# propagated clocks
# The constraints are read again so that the port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/cts_unrepaired_latency_$corner.rpt
}
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/cts_unrepaired_setup.rpt
report_tns -digits 1 > $reports/cts_unrepaired_tns.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 > $reports/cts_unrepaired_hold_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 \
  > $reports/cts_unrepaired_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/cts_unrepaired_hold_endpoints.rpt

# setup repair, SLVT for what still misses
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
  unset_dont_use $dont_use_cells
  set_dont_use $critical_dont_use_cells
  repair_timing -setup
  unset_dont_use $critical_dont_use_cells
  set_dont_use $dont_use_cells
}

# hold repair at both corners
# The kit's small hold buffers (HB*xp67) are barred from placement and setup repair, but give the most delay for
# their area, so hold repair may use them.
report_checks -path_delay min -group_path_count 100000 -slack_max $hold_margin -format end -digits 1 \
  > $reports/cts_hold_misses.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells

detailed_placement
check_placement
global_connect
check_supply_pins

# timing with the tree at both corners
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 > $reports/cts_endpoints.rpt
report_wns -digits 1 > $reports/cts_wns.rpt
report_tns -digits 1 > $reports/cts_tns.rpt
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $reports/cts_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 > $reports/cts_hold_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.rpt
  report_clock_skew -scenes $corner -digits 1 > $reports/cts_skew_$corner.rpt
}
report_design_area > $reports/cts_area.rpt
report_cell_usage > $reports/cts_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_vt_share $reports/cts_vt.rpt $slvt_share_limit

# clock arrivals for the skew report
# A register is listed with the edges of the ports whose paths it ends or starts, and a macro clock pin with the
# registers that drive its inputs.
set die [$block getDieArea]
set port_edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk rst_n scan_en} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set port [get_ports $name]
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    set register [get_full_name $cell]
    if {[dict exists $register_clock_pins $register] &&
        (![dict exists $port_edges $register] || $edge ni [dict get $port_edges $register])} {
      dict lappend port_edges $register $edge
    }
  }
}
set macro_inputs {}
dict for {name mterms} $macro_clock_pins {
  set inputs [get_pins -of_objects [get_cells [[dict get $macro_insts $name] getName]] -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set register [get_full_name $cell]
    if {[dict exists $register_clock_pins $register]} {
      dict lappend macro_inputs $name $register
    }
  }
}
foreach corner {slow fast} {
  set channel [open $reports/cts_arrival_$corner.rpt w]
  puts $channel "corner $corner"
  dict for {cell pin} $register_clock_pins {
    lassign [clock_arrival $pin $corner] early late
    set edges [expr {[dict exists $port_edges $cell] ? [join [dict get $port_edges $cell] ,] : "-"}]
    puts $channel "register [get_full_name $pin] $early $late $edges"
  }
  dict for {name mterms} $macro_clock_pins {
    foreach mterm $mterms {
      set pin [get_pins [[dict get $macro_insts $name] getName]/$mterm]
      lassign [clock_arrival $pin $corner] early late
      puts $channel "macro $name/$mterm $early $late"
    }
  }
  dict for {name registers} $macro_inputs {
    foreach mterm [dict get $macro_clock_pins $name] {
      foreach register [lsort -unique $registers] {
        puts $channel "feeds $name/$mterm [get_full_name [dict get $register_clock_pins $register]]"
      }
    }
  }
  close $channel
}

# summary
# Hold buffers are counted by the name that repair gives them, because setup repair adds a few too, to keep
# hold where it resizes.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
proc clock_slack {report} {
  if {![regexp -line {^clk\s+(\S+)$} [exec cat $report] -> slack]} {
    error "no slack of clk in $report"
  }
  return $slack
}
set channel [open $reports/cts_summary.rpt w]
puts $channel "setup at slow: [clock_slack $reports/cts_setup.rpt] ps, [string trim [exec cat $reports/cts_tns.rpt]]"
foreach corner {slow fast} {
  puts $channel "hold at $corner: [clock_slack $reports/cts_hold_$corner.rpt] ps"
}
puts $channel "hold buffers: $hold_buffers"
puts $channel "instances: [llength [$block getInsts]]"
puts $channel [string trim [exec cat $reports/cts_area.rpt]]
close $channel
puts [exec cat $reports/cts_summary.rpt]

# A port register further than the limit from the mean arrival is reported here and judged again by sign-off on
# the routed layout, so the stage still writes its database for routing.
if {[catch {exec -ignorestderr python3 [file dirname $flow_dir]/scripts/clock_report.py --limit $port_skew_limit \
      --out $reports/cts_clock.rpt $reports/cts_arrival_slow.rpt $reports/cts_arrival_fast.rpt} result]} {
  puts "clock report: $result"
  puts "clock report: port register skew over $port_skew_limit ps, see $reports/cts_clock.rpt"
} else {
  puts $result
}

write_verilog -remove_cells [list $tap_master] $layout_dir/cts.v
write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
