source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/top/settings.tcl

open_stage top 4_grid
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $engine_master]
set engine_height [microns [$master getHeight]]
set spine_low [expr {$engine_height + 1.0}]
set spine_high [expr {$engine_height + $spine_height - 1.0}]

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# SPINE EDGES

set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:$spine_low-$spine_high

# SCAN

# A chain's ports stand on the edge of the row that holds its engine; the top's own chains are split.
set north {}
set south {}
dict for {index slot} $engine_slots {
  for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
    if {[lindex $slot 1] eq "north"} {
      lappend north "$scan_in_port\\\[$chain\\\]" "$scan_out_port\\\[$chain\\\]"
    } else {
      lappend south "$scan_in_port\\\[$chain\\\]" "$scan_out_port\\\[$chain\\\]"
    }
  }
}
set half [expr {[llength $scan_own_chains] / 2}]
foreach chain [lrange $scan_own_chains 0 [expr {$half - 1}]] {
  lappend north "$scan_in_port\\\[$chain\\\]" "$scan_out_port\\\[$chain\\\]"
}
foreach chain [lrange $scan_own_chains $half end] {
  lappend south "$scan_in_port\\\[$chain\\\]" "$scan_out_port\\\[$chain\\\]"
}
set_io_pin_constraint -pin_names [ports_matching $north] -region top:*
set_io_pin_constraint -pin_names [ports_matching $south] -region bottom:*

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 2 \
  -min_distance_in_tracks

save_stage top 5_pins
