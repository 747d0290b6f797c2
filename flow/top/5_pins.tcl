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
# Ports of chains that no engine slot takes, as with fewer columns, are split like the top's own.
set slot_chains {}
for {set chain [expr {4 * [dict size $engine_slots]}]} {$chain < [lindex $scan_own_chains 0]} {incr chain} {
  lappend slot_chains $chain
}
foreach chains [list $slot_chains $scan_own_chains] {
  set half [expr {[llength $chains] / 2}]
  foreach chain [lrange $chains 0 [expr {$half - 1}]] {
    lappend north "$scan_in_port\\\[$chain\\\]" "$scan_out_port\\\[$chain\\\]"
  }
  foreach chain [lrange $chains $half end] {
    lappend south "$scan_in_port\\\[$chain\\\]" "$scan_out_port\\\[$chain\\\]"
  }
}
set_io_pin_constraint -pin_names [ports_matching $north] -region top:*
set_io_pin_constraint -pin_names [ports_matching $south] -region bottom:*

# Pins keep off the M7 straps where these reach the north and south edges: an M7 pin under a strap
# left the router nothing but M6 to reach it.
set die [$block getDieArea]
set m7_clearance [dbu 0.1]
set excluded {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set low [microns [expr {[$wire xMin] - $m7_clearance}]]
      set high [microns [expr {[$wire xMax] + $m7_clearance}]]
      if {[$wire yMax] >= [$die yMax] - [dbu 1.0]} {
        lappend excluded -exclude top:$low-$high
      }
      if {[$wire yMin] <= [$die yMin] + [dbu 1.0]} {
        lappend excluded -exclude bottom:$low-$high
      }
    }
  }
}
# They also keep off the engines' side edges, where a pin's wire down to the channel ran beside the
# engine's M6 obstruction and broke its spacing.
set edge_clearance [dbu 0.3]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    set low [microns [expr {max([$die xMin], $x - $edge_clearance)}]]
    set high [microns [expr {min([$die xMax], $x + $edge_clearance)}]]
    lappend excluded -exclude top:$low-$high -exclude bottom:$low-$high
  }
}
puts "pin exclusions [expr {[llength $excluded] / 2}]"

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 2 \
  -min_distance_in_tracks {*}$excluded

save_stage top 5_pins
