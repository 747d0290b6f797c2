source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/hold_classes.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl

open_stage_corners top 13_cts {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $engine_models($corner)
  source [build_dir top]/engine_clock_$corner.tcl
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}

# CONSTRAINTS BEHIND THE TREE

# The port delays count from the mean arrival at the registers once the tree stands, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_scan_inputs
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [build_dir top]/reports

# Behind the tree SLVT may replace LVT on late paths; RVT stays out.
set_dont_use [concat $dont_use {*_ASAP7_75t_R}]

# PORT BUFFERS

# An input that reaches a gate, a scan pin or an engine gets a buffer of its own, kept through the
# repairs, so that the port sees one known load. Inputs into the data pins of registers need none.
# The buffer is a strong one, since the ingress pins drive the entries' clock gates, whose enables are
# checked about 130 ps ahead of the registers' mean arrival.
set port_buffer_cell BUFx4f_ASAP7_75t_L
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  set port_name [get_full_name $port]
  if {$port_name in {clk_core clk_cfg}} {
    continue
  }
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set plain 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {!([regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "D")} {
      set plain 0
    }
  }
  if {!$plain && [llength [$net getITerms]] > 0} {
    lappend port_buffers [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net]
  }
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "port buffers [llength $port_buffers]"

estimate_parasitics -placement
foreach corner {slow fast} {
  report_top_arrivals clk_core $corner
  report_engine_clock_error clk_core $corner $engine_clock_mean($corner)
}
puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SETUP, THEN HOLD

# The global routes' estimate spreads the top's clock arrivals about twice as wide as the extracted
# layout does, and the placement's estimate comes closer, so hold is repaired here and topped up on the
# extracted layout (stage 16_route_eco), not on the global routes.
set setup_margin 0
set hold_margin 4

# Slew and load keep a margin for the routed wires.
set slew_margin 20
set cap_margin 10

report_hold_classes "before repair" $hold_margin $report_dir/14_hold_classes_before.rpt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
# The kit's delay cells are barred with the other narrow cells; hold repair may use them.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set buffers_before_hold [expr {[count_masters BUF*] + [count_masters HB*]}]
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
puts "hold buffers [expr {[count_masters BUF*] + [count_masters HB*] - $buffers_before_hold}]"
# Delay cells drive weakly, so slew is repaired once more behind them.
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
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
puts "SLVT cells [count_masters *_ASAP7_75t_SL], all cells [llength [[ord::get_db_block] getInsts]]"

save_stage top 14_repair
