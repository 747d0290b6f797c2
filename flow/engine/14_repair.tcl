source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/hold_classes.tcl
source $flow_dir/engine/settings.tcl

open_stage_corners engine 13_cts {slow fast}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}

# CONSTRAINTS BEHIND THE TREE

# The port delays count from the mean arrival at the registers once the tree stands, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_chain_inputs clk_core [get_ports scan_in*]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir engine]/reports

# Behind the tree SLVT may replace LVT on late paths; RVT stays out.
set_dont_use [concat $dont_use {*_ASAP7_75t_R}]

# PORT BUFFERS

# Every input gets a buffer of its own, kept through the repairs, so that the port sees one known load
# and sign-off finds a buffer at each port. An input into a register's data pin had one only by way of
# its hold cells while the engine padded its column inputs.
set port_buffer_cell BUFx2_ASAP7_75t_L
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] eq "clk_core"} {
    continue
  }
  lappend port_buffers [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer -net_name port_net]
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "port buffers [llength $port_buffers]"

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_arrivals clk_core $corner
}
puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/14_hold_before.rpt

# SETUP

# Hold is repaired once, on the global routes, where the wires are known; the classes are counted here
# against that stage's margin.
set setup_margin 0
set hold_report_margin 9

# Slew and load keep a margin for the routed wires, which came out longer on a few long nets.
set slew_margin 20
set cap_margin 10

report_hold_classes "before repair" $hold_report_margin $report_dir/14_hold_classes_before.rpt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
check_placement -verbose
global_connect

# REPAIRED TIMING

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/14_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/14_hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
puts "SLVT cells [count_masters *_ASAP7_75t_SL], all cells [llength [[ord::get_db_block] getInsts]]"

save_stage engine 14_repair
