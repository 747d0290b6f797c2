# HOLD ECO ON THE ROUTED LAYOUT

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
  set short [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  puts "hold endpoints under $margin ps at SS or FF: [llength $short]"
  foreach path [lrange $short 0 9] {
    puts [format "  %8.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Hold repair on the extracted wires, which leaves setup no lower than its margin. Every placed cell is locked while the new delay cells are
# legalised, so only those move; the nets at their pins lose their wires and are routed again by the
# caller between global_route -end_incremental and detailed_route.
proc hold_eco {margin setup_margin} {
  set block [ord::get_db_block]
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
  }
  global_route -start_incremental
  set_dont_use [concat $::dont_use {*_ASAP7_75t_R}]
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$::hold_repair_options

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

  set touched {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again [dict size $touched]"
  return $new_cells
}
