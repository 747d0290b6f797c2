source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 9_spares
set block [ord::get_db_block]
set report_dir [build_dir engine]/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGIONS

set band_top [microns [[$block getCoreArea] yMax]]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band_top [expr {min($band_top, [microns [$box yMin]])}]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}

proc region_of {x y} {
  global band_top spans
  if {$y < $band_top - 1.0} {
    return band
  }
  if {$y < $band_top + 1.0} {
    return band_edge
  }
  foreach span $spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return over_macros
    }
  }
  return channels
}

# Overflow is summed by region from the router's report: gcells, overflowing tracks, worst gcell.
proc congestion_by_region {report_file} {
  set totals {}
  set channel [open $report_file]
  set direction ""
  set overflow 0
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
      continue
    }
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage overflow]} {
      continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      set key "[region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] $direction"
      dict incr totals "$key gcells"
      dict incr totals "$key tracks" $overflow
    }
  }
  close $channel
  return $totals
}

proc print_congestion {label totals} {
  puts "$label"
  puts [format "  %-12s %-10s %8s %8s" region direction gcells tracks]
  foreach region {band band_edge channels over_macros} {
    foreach direction {Horizontal Vertical} {
      set gcells 0
      set tracks 0
      if {[dict exists $totals "$region $direction gcells"]} {
        set gcells [dict get $totals "$region $direction gcells"]
        set tracks [dict get $totals "$region $direction tracks"]
      }
      puts [format "  %-12s %-10s %8d %8d" $region $direction $gcells $tracks]
    }
  }
}

# DEMAND

# A pass without rip-up shows where the placement asks for more than the tracks give. The router writes
# its report only while overflow remains, so a missing report means none.
file delete $report_dir/10_demand.rpt
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $report_dir/10_demand.rpt
if {[file exists $report_dir/10_demand.rpt]} {
  print_congestion "overflow before rip-up" [congestion_by_region $report_dir/10_demand.rpt]
} else {
  puts "overflow before rip-up: none"
}

# ROUTED

# The overflow left after rip-up is in the router's final congestion table.
global_route -allow_congestion -verbose

save_stage engine 10_congestion
