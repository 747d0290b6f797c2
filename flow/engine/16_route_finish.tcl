source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 16_route_detail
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

# FURTHER ROUTER CALLS

# The router's calls in the stage before can stop with shorts left where the channels meet the band,
# under the register files' south edges. Each further call goes on from the standing wires and ends
# as soon as no violation is left.
set route_bottom_layer M2
set route_top_layer M6
proc marker_count {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
set markers [marker_count $report_dir/16_drc.rpt]
puts "router markers before $markers"
for {set call 0} {$call < 4 && $markers > 0} {incr call} {
  detailed_route -output_drc $report_dir/16_finish_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_time_limit 600 -verbose 1
  set markers [marker_count $report_dir/16_finish_drc.rpt]
  puts "router markers after call [expr {$call + 1}]: $markers"
}

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

save_stage engine 16_route_finish
