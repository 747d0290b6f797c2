source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 15_route_global
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir engine]/reports

# PIN EDGES OF THE REGISTER FILES

# The register files' pins are 24 nm squares on M4 at their pin edge, with their obstruction and supply
# stripes starting just inside. A via dropped onto a pin from an M5 track that crosses it puts its M4
# landing into those shapes, and the router cannot move it away. M5 is kept off each pin column while
# routing, so the pins are reached along M4 from outside.
set pin_keepouts [macro_pin_keepouts M5 $pin_column_inside $pin_column_outside]

# DETAILED ROUTE

# ASAP7 has no antenna rules, so the router's antenna cure finds nothing to do.
set route_bottom_layer M2
set route_top_layer M6
# The router ends a slow route early with a few hundred violations left. A time limit lets it try new
# starts, and each further call goes on from the wires of the one before.
foreach route_time_limit {1500 900 420} {
  detailed_route -output_drc $report_dir/16_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_time_limit $route_time_limit -verbose 1
}

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

save_stage engine 16_route_detail
