# Libraries, constraints and checks shared by every stage
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source [file dirname $flow_dir]/tools/layout_hooks.tcl
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $filter_master $merge_master] {
  read_lef $platform/lef/$macro.lef
}

# slow corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro [list $filter_master $merge_master] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# A constraint that matches nothing is only a warning in STA. We catch those warnings and stop, because such a
# line usually leaves a port or exception silently unapplied.
proc read_constraints {files} {
  foreach file $files {
    tee -quiet -variable log [list read_sdc $file]
    puts $log
    set unmatched [regexp -all -inline -line {^.*STA-[0-9]+\].*(not found|does nothing).*$} $log]
    if {[llength $unmatched] > 0} {
      error "constraints in $file match nothing:\n[join $unmatched \n]"
    }
  }
}

# Endpoints that match the pattern are let through, for the chain inputs before stitching.
proc check_constraints {report {allowed {^$}}} {
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines {unconstrained endpoints}]
  if {$start < 0} {
    return
  }
  set endpoints {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![string match "  *" $line]} {
      break
    }
    if {![regexp $allowed [string trim $line]]} {
      lappend endpoints [string trim $line]
    }
  }
  if {[llength $endpoints] > 0} {
    error "[llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4], see $report"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell count by threshold voltage, from the library suffix of each master. Taps are physical only and are left
# out of the count, and the run stops when the SLVT share of the rest is over the limit.
proc report_vt_share {report limit} {
  set counts [dict create R 0 L 0 SL 0]
  set areas [dict create R 0.0 L 0.0 SL 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      error "no threshold voltage in the name of [$master getName]"
    }
    dict incr counts $vt
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set channel [open $report w]
  puts $channel [format "%-5s %8s %7s %10s" vt cells share "area um2"]
  foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $channel [format "%-5s %8d %6.1f%% %10.1f" $name [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt]]
  }
  puts $channel [format "%-5s %8d" all $total]
  close $channel
  puts [exec cat $report]
  set share [expr {double([dict get $counts SL]) / $total}]
  if {$share > $limit} {
    error [format "SLVT cells are %.1f%% of the cells, over the limit of %.0f%%" \
      [expr {100 * $share}] [expr {100 * $limit}]]
  }
}

# The scan enable's buffer tree: levels, buffers and the largest fanout of any of its nets. The run stops when a
# net of the tree drives more loads than the limit, which would mean that repair left the enable alone.
proc report_scan_enable_tree {report limit} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set level 0
  set buffers 0
  set sinks 0
  set widest 0
  set lines {}
  while {[llength $nets] > 0} {
    set next {}
    set level_loads 0
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
          incr buffers
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
      incr level_loads $loads
    }
    lappend lines [format "level %d: %d nets, %d loads" $level [llength $nets] $level_loads]
    set nets $next
    incr level
  }
  set channel [open $report w]
  puts $channel [join $lines \n]
  puts $channel "buffers and inverters $buffers, scan and test enable pins $sinks, largest fanout $widest"
  close $channel
  puts [exec cat $report]
  if {$widest > $limit} {
    error "a net of the scan enable tree drives $widest loads, over the limit of $limit"
  }
}
