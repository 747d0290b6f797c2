source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/hold_classes.tcl
source $flow_dir/engine/settings.tcl

open_stage_corners engine 14_repair {slow fast}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_chain_inputs clk_core [get_ports scan_in*]
set_wire_values
set_dont_use [concat $dont_use {*_ASAP7_75t_R}]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir engine]/reports

# GLOBAL ROUTE

file delete $report_dir/15_congestion.rpt
global_route -congestion_report_file $report_dir/15_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "routed estimate before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# REPAIR ON ROUTES

# Hold is repaired here once. The worst end lost 4.5 ps from these estimates to the extraction on a
# layout of this flow, and stage 16_route_eco tops up what the extraction still finds short.
set hold_margin 9
set slew_margin 30
set cap_margin 10
report_hold_classes "on global routes, before repair" $hold_margin $report_dir/15_hold_classes_before.rpt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
set buffers_before_hold [expr {[count_masters BUF*] + [count_masters HB*]}]
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
puts "hold buffers [expr {[count_masters BUF*] + [count_masters HB*] - $buffers_before_hold}]"
# Delay cells from hold repair drive weakly; a first routed layout had 14 of their inputs over the
# slew limit, so the wires are repaired once more behind them.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/15_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_guides [build_dir engine]/15_route_global.guide
save_stage engine 15_route_global
