source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl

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
set block [ord::get_db_block]

proc read_extraction {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_hold {label margin} {
  puts "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  set short [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "hold endpoints under $margin ps at FF: [llength $short]"
  foreach path [lrange $short 0 9] {
    puts [format "  %8.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# EXTRACTED TIMING

# Sign-off read the worst hold endpoint of the routed top 1.0 ps short where this extraction read
# 0.03 ps short, both at FF. The routed layout keeps three times that gap as its hold margin.
set eco_hold_margin 3.0
read_extraction [build_dir top]/16_route_eco_before.spef
report_hold "extracted, before the hold ECO" $eco_hold_margin

# HOLD REPAIR

# Every placed cell is locked while the new delay cells are legalised, so only those move.
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
global_route -start_incremental
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $eco_hold_margin

set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "hold ECO cells [llength $new_cells]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTE AGAIN

set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again [llength $touched]"
global_route -end_incremental
if {[llength $new_cells] > 0} {
  detailed_route -output_drc $report_dir/16_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  read_extraction [build_dir top]/16_route_eco_after.spef
  report_hold "extracted, after the hold ECO" $eco_hold_margin
}

save_stage top 16_route_eco
