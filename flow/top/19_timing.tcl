source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl

# One mode and one corner a session (SIGNOFF_MODE func or shift, TIMING_CORNER slow or fast), so that
# neither constraints nor clock latencies mix.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set mode $::env(SIGNOFF_MODE)
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set dir [build_dir top]
read_db $dir/final.odb
read_corner_libs [list $corner]
read_liberty -corner $corner $engine_models($corner)
source $dir/engine_clock_$corner.tcl
read_spef $dir/final.spef
set report_dir $dir/reports

# FINAL TIMING

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "mode $mode, corner $corner"
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_top_arrivals clk_core $corner
report_engine_clock_error clk_core $corner $engine_clock_mean($corner)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay min_max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/19_${mode}_$corner.rpt
