source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl
source $flow_dir/common/eco.tcl

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# in each session from the corners and the mode loaded. The ECO's session, with both corners and the
# test controls free, can pick another register than sign-off's functional sessions at one corner: on the
# first top with spares it launched the ingress pins 12 ps later at FF, and the ECO's +9.8 ps read
# -2.3 ps in functional mode at FF alone. A pass for each mode times hold as sign-off does and pads only
# the ends still under its margin.
open_stage_corners top $hold_from {fast}
read_liberty -corner fast $engine_models(fast)
source [build_dir top]/engine_clock_fast.tcl
set ::env(SIGNOFF_MODE) $hold_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir top]/reports

# EXTRACTED HOLD AT FF

# The extraction is read ahead of the constraints, so that the reference register is picked from the
# extracted tree, as in the final timing.
set fast_hold_margin 7.0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [build_dir top]/${hold_to}_before.spef
read_spef -corner fast [build_dir top]/${hold_to}_before.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_scan_inputs
report_hold "$hold_mode mode, extracted at FF alone, before the pass" $fast_hold_margin

# HOLD PASS

# Setup at SS is not timed in this session, so the pass touches only ends under the margin; the ECO before
# it kept 18 ps of setup on every path.
set new_cells [hold_eco $fast_hold_margin 0.0]

# ROUTE AGAIN

global_route -end_incremental
if {[llength $new_cells] > 0} {
  detailed_route -output_drc $report_dir/${hold_to}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [build_dir top]/${hold_to}_after.spef
  read_spef -corner fast [build_dir top]/${hold_to}_after.spef
  report_hold "$hold_mode mode, extracted at FF alone, after the pass" $fast_hold_margin
}

save_stage top $hold_to
