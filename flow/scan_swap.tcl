# Scan flops in place of the functional flops
source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl

read_db $layout_dir/1_floorplan.odb
read_constraints $::env(SDC_FILES)

swap_scan_flops
global_connect
check_supply_pins
check_constraints $layout_dir/reports/scan_check_setup.rpt {/SI$}

write_db $layout_dir/2_scan.odb
write_def $layout_dir/2_scan.def
