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
