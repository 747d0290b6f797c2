source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl
source $flow_dir/common/eco.tcl

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# in each session. The ECO's session reads the constraints ahead of the extraction and with the test
# controls free, and on the first top with spares it picked a register that launched the ingress pins
# 12 ps later at FF than the final timing's: its +9.8 ps read -2.3 ps there. A pass for each mode reads
# the extraction first, then that mode's constraints, and pads only the ends still under its margin.
open_stage_corners top $hold_from {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $engine_models($corner)
  source [build_dir top]/engine_clock_$corner.tcl
}
set ::env(SIGNOFF_MODE) $hold_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir top]/reports

# EXTRACTED TIMING

# The extraction is read ahead of the constraints, so that the reference register is picked from the
# extracted tree, as in the final timing.
set fast_hold_margin 7.0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [build_dir top]/${hold_to}_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner [build_dir top]/${hold_to}_before.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_scan_inputs

# Sign-off extracts the deep west end of the tree a little slower against the mean arrival that the
# ingress pins count from, and read their hold 4 to 6 ps below this session (+0.7 ps for +7.0 ps on the
# first top with spares). The pass pads them against an outside that is that much earlier.
set ingress_hold_guard 6.0
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$ingress_hold_guard}] \
  [get_ports {llr_valid llr_data* llr_first llr_ppdu_start llr_code* llr_user* llr_seq*}]
report_hold "$hold_mode mode, extracted, before the pass" $fast_hold_margin

# HOLD PASS

# A delay cell on a pin's net ahead of the fork to the three ingress entries delays every entry, so setup
# at SS is timed in the same session and keeps its margin: a pass at FF alone took the worst ingress
# entry from +15.0 ps to -2.9 ps of setup.
set setup_margin 14.0
set new_cells [hold_eco $fast_hold_margin $setup_margin]

# ROUTE AGAIN

global_route -end_incremental
if {[llength $new_cells] > 0} {
  detailed_route -output_drc $report_dir/${hold_to}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [build_dir top]/${hold_to}_after.spef
  foreach corner {slow fast} {
    read_spef -corner $corner [build_dir top]/${hold_to}_after.spef
  }
  report_hold "$hold_mode mode, extracted, after the pass" $fast_hold_margin
}

save_stage top $hold_to
