source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 8_scan_stitch
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
read_sdc $sdc_file
set_wire_values
set_dont_use [concat $dont_use $repair_dont_use]
set_routing_layers -signal $signal_layers
set report_dir [build_dir engine]/reports
file mkdir $report_dir

# GLOBAL PLACEMENT

global_placement -timing_driven -density $place_density -skip_io

# REPAIR AND LEGALIZATION

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# PLACED TIMING AT SS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/9_place_setup.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area

save_stage engine 9_place
