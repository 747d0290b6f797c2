source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/hold_classes.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl

open_stage_corners top 14_repair {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $engine_models($corner)
  source [build_dir top]/engine_clock_$corner.tcl
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_scan_inputs
set_wire_values
set_dont_use [concat $dont_use {*_ASAP7_75t_R}]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir top]/reports

# GLOBAL ROUTE

# Over the engines only M7 is free, since their abstracts block M1 to M6.
file delete $report_dir/15_congestion.rpt
global_route -congestion_report_file $report_dir/15_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "routed estimate before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# REPAIR ON ROUTES

# Hold is not repaired on these estimates (see stage 14_repair); its classes are only counted.
set slew_margin 30
set cap_margin 10
report_hold_classes "on global routes" 4 $report_dir/15_hold_classes.rpt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
# Slew is repaired once more behind the cells that setup repair sized or added.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_top_arrivals clk_core $corner
  report_engine_clock_error clk_core $corner $engine_clock_mean($corner)
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/15_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/15_hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_guides [build_dir top]/15_route_global.guide
save_stage top 15_route_global
