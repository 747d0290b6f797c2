source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/top/settings.tcl

open_stage top 15_route_global [list $engine_model]
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir top]/reports

# DETAILED ROUTE

# The router ends a slow route early with violations left. A time limit lets it try new starts, and
# each further call goes on from the wires of the one before.
set route_bottom_layer M2
set route_top_layer M7
foreach route_time_limit {1500 900 420} {
  detailed_route -output_drc $report_dir/16_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_time_limit $route_time_limit -verbose 1
}

save_stage top 16_route_detail
