# METAL-ONLY ECO WITH SPARE CELLS

# Placed spares are never moved, filled around or legalized again here: the base layers must stay as
# released, so every change is in the wiring alone.

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc master_pin {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      return [$mterm getName]
    }
  }
  error "[$master getName] has no $direction pin"
}

# A spare inverter is free while its input hangs on its cluster's tie net and its output is open.
proc spare_inverter_free {inst cluster} {
  set master [$inst getMaster]
  set input [[$inst findITerm [master_pin $master INPUT]] getNet]
  set output [[$inst findITerm [master_pin $master OUTPUT]] getNet]
  return [expr {$output eq "NULL" && $input ne "NULL" && [string match spare_c${cluster}_lo* [$input getName]]}]
}

# Free inverters of every cluster, by cluster index (spare_c<cluster>_inv<i>).
proc free_spare_inverters {} {
  set free {}
  foreach inst [insts_matching {spare_c*_inv*}] {
    if {![regexp {^spare_c([0-9]+)_inv[0-9]+$} [$inst getName] -> cluster]} {
      continue
    }
    if {[spare_inverter_free $inst $cluster]} {
      dict lappend free $cluster $inst
    }
  }
  return $free
}

# The two free inverters of a cluster nearest to a point, with the distance to their midpoint.
proc nearest_inverter_pair {inverters x y} {
  set ranked {}
  foreach inst $inverters {
    lassign [inst_centre $inst] ix iy
    lappend ranked [list [expr {hypot($ix - $x, $iy - $y)}] $inst]
  }
  set ranked [lsort -real -index 0 $ranked]
  set pair [list [lindex $ranked 0 1] [lindex $ranked 1 1]]
  lassign [centroid [lmap inst $pair {inst_centre $inst}]] mx my
  return [list [expr {hypot($mx - $x, $my - $y)}] {*}$pair]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$inst findITerm D] ne "NULL"}]
}

# Nets that have one driver and a flop's D pin as their only load, with that flop within reach of a
# cluster that still has two free inverters. Each candidate is {distance net load inv_a inv_b}, nearest first.
proc spare_eco_candidates {reach} {
  set free [free_spare_inverters]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst] || [is_spare $inst]} {
      continue
    }
    set load [$inst findITerm D]
    if {$load eq "NULL"} {
      continue
    }
    set net [$load getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [is_spare [[lindex $drivers 0] getInst]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    dict for {cluster inverters} $free {
      if {[llength $inverters] < 2} {
        continue
      }
      lassign [nearest_inverter_pair $inverters $x $y] distance inv_a inv_b
      if {$distance <= $reach} {
        lappend candidates [list $distance $net $load $inv_a $inv_b]
      }
    }
  }
  return [lsort -real -index 0 $candidates]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_slack {pin delay scene} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

# One path a path group comes back, so the worst of them is taken.
proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# The nearest candidate whose load has the setup margin at SS and the hold margin at FF.
proc choose_spare_eco_net {candidates setup_margin hold_margin} {
  foreach candidate $candidates {
    lassign $candidate distance net load inv_a inv_b
    set pin [sta_pin $load]
    set setup [pin_slack $pin max slow]
    set hold [pin_slack $pin min fast]
    if {$setup eq {} || $hold eq {}} {
      continue
    }
    puts [format "candidate %-40s %5.1f um  setup %7.1f  hold %6.1f" [$net getName] $distance $setup $hold]
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      return $candidate
    }
  }
  error "no net within reach of two free spare inverters has $setup_margin ps of setup and $hold_margin ps of hold"
}

proc report_spare_eco_timing {label load} {
  set pin [sta_pin $load]
  puts $label
  foreach {delay scene check} {max slow setup min fast hold} {
    lassign [worst_slack $delay $scene] slack endpoint
    puts [format "  worst %-5s at %-4s %8.1f ps  %s" $check $scene $slack $endpoint]
  }
  foreach {delay scene check} {max slow setup min fast hold} {
    puts [format "  %-5s at %-4s %8.1f ps  %s" $check $scene [pin_slack $pin $delay $scene] [get_full_name $pin]]
  }
}

# REWIRING

proc release_spare {inst} {
  $inst setDoNotTouch 0
  set master [$inst getMaster]
  set input [$inst findITerm [master_pin $master INPUT]]
  set tie [$input getNet]
  $tie setDoNotTouch 0
  $input disconnect
  return $tie
}

# The load leaves its net for the output of a pair of spare inverters, whose first input joins the
# net. Every net whose pins changed loses its wires. The tie nets keep dont_touch for the spares still on
# them; the two inverters now carry logic and lose it.
proc insert_spare_inverter_pair {net load inv_a inv_b name} {
  set block [ord::get_db_block]
  foreach new_name [list ${name}_mid $name] {
    if {[$block findNet $new_name] ne "NULL"} {
      error "net $new_name exists already"
    }
  }
  global_route -start_incremental
  set ties {}
  foreach inst [list $inv_a $inv_b] {
    dict set ties [[release_spare $inst] getName] 1
  }

  set middle [odb::dbNet_create $block ${name}_mid]
  set output [odb::dbNet_create $block $name]
  set master [$inv_a getMaster]
  [$inv_a findITerm [master_pin $master INPUT]] connect $net
  [$inv_a findITerm [master_pin $master OUTPUT]] connect $middle
  set master [$inv_b getMaster]
  [$inv_b findITerm [master_pin $master INPUT]] connect $middle
  [$inv_b findITerm [master_pin $master OUTPUT]] connect $output
  $load disconnect
  $load connect $output

  set touched [list $net $middle $output]
  foreach tie [dict keys $ties] {
    set tie_net [$block findNet $tie]
    $tie_net setDoNotTouch 1
    lappend touched $tie_net
  }
  foreach touched_net $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# ROUTING AND VIEWS

proc route_spare_eco {bottom_layer top_layer time_limit drc_report} {
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $time_limit -verbose 1
  set markers 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  puts "router markers after the spare ECO: $markers"
}

# The database and the DEF are written before extraction, which drops the router's patches.
proc write_spare_eco {dir} {
  global platform_dir
  write_db $dir/final.odb
  write_def $dir/final.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $dir/final.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/final.spef
  }
}
