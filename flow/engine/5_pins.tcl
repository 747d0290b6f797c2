source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 4_grid
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_lx [microns [$die xMin]]
set die_ux [microns [$die xMax]]

# WANTED POSITIONS

# A lane's pins go under the pin edge of its posterior macro, in lane order.
set wanted {}
set middle [expr {($die_lx + $die_ux) / 2}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set x $middle
  set order 0
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [dict exists $lane_buses $bus]} {
    set lane [expr {$bit / [dict get $lane_buses $bus]}]
    set macro [array_macro post[expr {$lane * $lane_bits / 64}]]
    set box [$macro getBBox]
    set pin_edge [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set x [microns $pin_edge]
    set order [expr {$lane * 16 + $bit % 16}]
  }
  lappend wanted [list $name $x $order]
}
set wanted [lsort -real -index 1 [lsort -integer -index 2 [lsort -index 0 $wanted]]]

# STRAPS AT THE EDGE

set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer \
          && [$box yMin] <= [$die yMin] + [dbu $pin_depth]} {
        lappend blocked [list [expr {[$box xMin] - [dbu 0.1]}] [expr {[$box xMax] + [dbu 0.1]}]]
      }
    }
  }
}

proc snap_to_track {layer_name x} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set origins [$grid getGridX]
  set first [lindex $origins 0]
  set pitch [expr {[lindex $origins 1] - $first}]
  return [expr {$first + round(double($x - $first) / $pitch) * $pitch}]
}

# PLACEMENT

set count [llength $wanted]
set step [expr {($die_ux - $die_lx - 2 * $pin_margin) / ($count - 1)}]
set fallbacks 0
for {set i 0} {$i < $count} {incr i} {
  set name [lindex $wanted $i 0]
  set x [dbu [expr {$die_lx + $pin_margin + $i * $step}]]
  set layer $pin_layer
  set x_track [snap_to_track $layer $x]
  foreach span $blocked {
    if {$x_track >= [lindex $span 0] && $x_track <= [lindex $span 1]} {
      set layer $pin_fallback_layer
      set x_track [snap_to_track $layer $x]
      incr fallbacks
      break
    }
  }
  set width [microns [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list [microns $x_track] [expr {$pin_depth / 2}]] \
    -pin_size [list $width $pin_depth] -force_to_die_boundary
}
puts [format "%d pins on the south edge, %.3f um apart, %d on %s beside straps" $count $step $fallbacks $pin_fallback_layer]

save_stage engine 5_pins
