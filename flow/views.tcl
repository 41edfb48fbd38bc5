# Hand-off views of the final database, one session for the design views and one for each corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source [file dirname $flow_dir]/tools/layout_hooks.tcl
set platform $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
file mkdir $views_dir

read_db $::env(VIEWS_DATABASE)

# cells and macros at the corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
# Both macro types have a typical view only, so every corner's model uses it.
foreach macro [list $filter_master $merge_master] {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1

if {$::env(VIEWS_PART) eq "design"} {
  # abstract
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef

  # netlist without taps, fill and decap
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$top_module.v

  # constraints of both modes
  foreach mode $::env(VIEWS_MODES) {
    set_mode $mode
    read_sdc $::env(VIEWS_SDC_DIR)/${top_module}_$mode.sdc
  }
  foreach mode $::env(VIEWS_MODES) {
    write_mode_constraints $mode $views_dir/${top_module}_$mode.sdc
  }

  # constraints for the timing models
  # A model written with the ports' driving cell counts that cell into every arc, and the top then adds its own
  # driver again, so those lines are dropped from the copy that the corner sessions read.
  set mode [lindex $::env(VIEWS_MODES) 0]
  set channel [open $views_dir/${top_module}_$mode.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  puts "[expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of the model constraints"
  file mkdir [file dirname $::env(VIEWS_MODEL_SDC)]
  set channel [open $::env(VIEWS_MODEL_SDC) w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  exit
}

# parasitics
read_sdc $::env(VIEWS_MODEL_SDC)
if {$::env(VIEWS_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/${top_module}_$corner.spef
  read_spef $views_dir/${top_module}_$corner.spef
} else {
  # An unrouted database can still give an early model from placement estimates, but no SPEF.
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
report_parasitic_annotation

# timing model
write_timing_model -library_name ${top_module}_$corner $views_dir/${top_module}_$corner.lib
