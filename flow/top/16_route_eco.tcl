source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl
source $flow_dir/common/eco.tcl

open_stage_corners top 16_route_repair {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $engine_models($corner)
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_scan_inputs
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir top]/reports

# EXTRACTED TIMING

# Sign-off reads the hold of the top's paths into the engines up to 3.0 ps below this extraction (layouts
# of release 1.1's flow), so the routed layout keeps 10 ps here for 7 ps at sign-off.
set eco_hold_margin 10.0
read_extraction [build_dir top]/16_route_eco_before.spef
report_hold "extracted, before the hold ECO" $eco_hold_margin

# HOLD REPAIR

# The delay cells on the ingress pins cost setup at SS. With both corners loaded, this session's reference
# register for the port budgets reads the ingress pins' setup about 7 ps better than one corner alone
# does, and sign-off read +8.9 ps where the repair kept 14 ps, so it keeps 18 ps.
set eco_setup_margin 18.0
set new_cells [hold_eco $eco_hold_margin $eco_setup_margin]

# ROUTE AGAIN

global_route -end_incremental
if {[llength $new_cells] > 0} {
  detailed_route -output_drc $report_dir/16_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  read_extraction [build_dir top]/16_route_eco_after.spef
  report_hold "extracted, after the hold ECO" $eco_hold_margin
}

save_stage top 16_route_eco
