# Synthesis of the unit at the slow corner

set option(threads) 4
set option(sdc) constraints/iocu_func.sdc
set option(parameters) ""
set rtl_files {}
foreach word $argv {
  if {[regexp {^(out|threads|sdc|parameters)=(.*)$} $word -> key value]} {
    set option($key) $value
  } else {
    lappend rtl_files $word
  }
}
if {![info exists option(out)] || ![llength $rtl_files]} {
  error "usage: tools/synth.tcl out=DIR threads=N [sdc=FILE] [parameters=NAME=VALUE,..] RTL_FILES.."
}
set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# libraries
# Kit cells come first, because the first library sets the units (ps, fF). Only RVT and LVT are read: the unit
# meets its clock without SLVT, which leaks most, so layout repair keeps the whole SLVT allowance.
set kit $::env(ASAP7_DIR)
set nldm $kit/lib/NLDM
set kit_libs {}
foreach group {INVBUF_RVT SIMPLE_RVT AO_RVT OA_RVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT} {
  lappend kit_libs [glob $nldm/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
}
lappend kit_libs $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $kit_libs
read_liberty [list $nldm/fakeram7_256x256.lib $nldm/fakeregfile_64x64.lib]

# Every inferred flop must be DFFHQNx1, which layout swaps for SDFHx1, and only the reset synchronizer may take
# DFFASRHQNx1. Scan flops, latches, Q-output and falling-edge flops and the larger DFFHQN have no such twin.
# The weak *xp* and *x1p* sizes are barred as in the kit's own flow, so that layout repair can resize every cell.
set_dont_use {DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHLx* DLLx* SDF* *xp*_ASAP7* *x1p*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $kit/lef/fakeram7_256x256.lef $kit/lef/fakeregfile_64x64.lef]
flow_source $kit/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the depth of the clock tree must not
# count against paths to and from the ports.
set_layout_estimate -figures {latency 0}

# register names follow the RTL
# Sign-off compares the netlist with the RTL register by register, so no register is dropped or joined for being
# constant or equal to another, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set parameter_words {}
foreach assignment [split $option(parameters) ,] {
  if {$assignment ne ""} { lappend parameter_words -parameter $assignment }
}
set_reset_inputs rst_n
read_rtl -top iocu {*}$parameter_words $rtl_files
link_design

# The instantiated clock gates stay, even one whose enable synthesis finds constant.
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -path_count 40 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_netlist $out/iocu.v
