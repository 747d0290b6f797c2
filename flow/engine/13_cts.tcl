source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/scan_reorder.tcl
source $flow_dir/engine/settings.tcl

open_stage_corners engine 9_spares {slow}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
read_sdc $sdc_file
set_wire_values
set_dont_use [concat $dont_use $repair_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir engine]/reports
file mkdir $report_dir

# CLOCK TREE

# The skew bound keeps the tree from spending skew on paths, and the port registers within reach of
# the mean arrival that the port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_sink_slew 70

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts -out_file $report_dir/13_cts.rpt

# LEGALIZATION

detailed_placement
check_placement -verbose
global_connect

# TREE AT SS

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals clk_core slow
puts "clock buffers [count_masters BUF*] buffers in all, [count_masters ICG*] clock gates"
report_design_area

# SCAN CHAIN ORDER

# The chains were stitched before the tree; each is walked again leaf by leaf, so that few of its
# links cross between leaves.
reorder_scan_chains $scan_in_port $scan_out_port $scan_last_exclude_patterns slow

save_stage engine 13_cts
