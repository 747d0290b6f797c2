source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl

open_stage_corners top 16_route_detail {slow fast}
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

set spef [build_dir top]/16_route_repair.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "extracted, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# HOLD CELLS ON THE INGRESS PINS

# The ingress registers take their pins straight in, and hold repair before routing padded those pins
# beyond their need at FF, at the cost of setup at SS. On the extracted layout, each pin that misses
# the setup margin loses one hold cell of its chain, if every register behind that cell keeps the hold
# margin at FF without it, and the merged net is routed again. The setup margin is wide, because the
# reference pin of the port delays differs by up to 10 ps between this session, with both corners,
# and one with the slow corner alone.
set setup_margin 10
set hold_margin 8

proc cell_delay {inst scene} {
  set name [get_full_name $inst]
  set path [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene]
  set input {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin eq "$name/Y" && $input ne {}} {
      return [expr {[get_property $point arrival] - $input}]
    }
  }
  return {}
}

set block [ord::get_db_block]
set removals {}
set ports_done {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                -group_path_count 10000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set port [get_full_name $start]
  if {[llength [get_ports -quiet $port]] == 0 || $port in $ports_done} {
    continue
  }
  lappend ports_done $port
  set best {}
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL" || ![string match HB* [get_property $inst ref_name]]} {
      continue
    }
    set name [get_full_name $inst]
    set delay [cell_delay $inst fast]
    set hold [get_property [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes fast] slack]
    if {$delay ne {} && $hold - $delay >= $hold_margin && ($best eq {} || $delay < [lindex $best 1])} {
      set best [list $name $delay $hold]
    }
  }
  if {$best ne {}} {
    lappend removals {*}$best
  }
}

global_route -start_incremental
set merged_nets {}
foreach {name delay hold} $removals {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend merged_nets $input_net
  puts [format "removed %s: %.1f ps at FF, %.1f ps of hold behind it" $name $delay $hold]
}
puts "hold cells removed [llength $merged_nets]"

# ROUTE AGAIN

foreach net $merged_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[llength $merged_nets] > 0} {
  detailed_route -output_drc $report_dir/16_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
}

save_stage top 16_route_repair
