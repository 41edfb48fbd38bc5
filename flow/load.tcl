# Libraries, constraints and checks shared by every stage
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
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
