# Scan: flop swap after the floorplan and chain stitching after the first placement

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Every flop but the reset synchronizer's becomes a scan flop of the same threshold voltage. The swapped cell
# keeps its name and its D, CLK and QN nets, so the netlist still compares with the RTL register by register.
proc swap_scan_flops {} {
  global scan_master scan_swap_masters scan_keep_masters
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    if {$base in $scan_keep_masters || ![regexp {^(DFF|SDF|DHL|DLL)} $base]} {
      continue
    }
    if {$base ni $scan_swap_masters} {
      error "flop [$inst getName] is a $master_name, which has no scan replacement here"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master$suffix] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "swapped $swapped flops for $scan_master"
  return $swapped
}

# Chains are cut from the flops sorted west to east, one slab of equal count for each chain, and each chain
# runs north up the west half of its slab and back south down the east half, so that it starts and ends near
# its pins on the south edge. Chain lengths differ by one flop at most.
proc stitch_scan_chains {} {
  global scan_master scan_chains
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match ${scan_master}_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  if {$total < $scan_chains} {
    error "only $total scan flops for $scan_chains chains"
  }
  set flops [lsort -integer -index 1 $flops]
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set slab [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $slab] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $slab $half end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # The scan output was tied low until now: the port moves to the last flop and the tie cell goes if it
    # drives nothing else.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts "chain $chain: [llength $order] flops"
  }
}

# Chains in clock tree order
# A chain link between flops on two different leaves of the tree sees their skew, and after the first tree nearly
# every such link needed hold buffers (3,300 of 7,510), while no link inside one leaf needed any. Once the tree
# stands, each chain keeps its flops but visits them leaf by leaf: the leaves come in the order in which the
# placement's chain first reached them, and the flops of a leaf keep their order from that chain. Buffers that
# repair put on the old links are taken out first.
proc order_scan_chains_by_leaf {} {
  global scan_master scan_chains
  set block [ord::get_db_block]

  # the chains of the placement, as the stitch by location would cut them now
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match ${scan_master}_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  set flops [lsort -integer -index 1 $flops]

  # old links out, with the buffers that only they used
  foreach entry $flops {
    [[lindex $entry 0] findITerm SI] disconnect
  }
  # The supply nets are kept from change, which would stop the removal of a buffer's supply pins.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      set input_net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      if {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }

  set links_across 0
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set slab [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $slab] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $slab $half end]]]

    # leaf by leaf
    set first_seen [dict create]
    set keyed {}
    set index 0
    foreach entry $order {
      set leaf [[[lindex $entry 0] findITerm CLK] getNet]
      if {![dict exists $first_seen $leaf]} {
        dict set first_seen $leaf $index
      }
      lappend keyed [list [dict get $first_seen $leaf] $index [lindex $entry 0]]
      incr index
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set links_across [expr {$links_across + [dict size $first_seen] - 1}]

    # The scan ports keep their buffers, so the chain starts behind the input's buffer and its last flop drives
    # the output's buffer.
    set previous [port_net "scan_in\[$chain\]"]
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set previous [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach entry $keyed {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set output_driver ""
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_driver [$iterm getInst]
      }
    }
    if {$output_driver ne "" && [regexp {^BUF} [[$output_driver getMaster] getName]]} {
      set input [$output_driver findITerm A]
      set held [$output_driver isDoNotTouch]
      $output_driver setDoNotTouch 0
      $input disconnect
      $input connect $previous
      $output_driver setDoNotTouch $held
    } else {
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      $bterm disconnect
      $bterm connect $previous
    }
  }
  puts "scan chains in tree order: $links_across links between leaves, $removed chain buffers removed"
}
