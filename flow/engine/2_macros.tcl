source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# STACK SIZES

set stack_widths {}
set stack_height 0.0
foreach stack $stacks {
  set width 0.0
  set height 0.0
  foreach name [lrange $stack 1 end] {
    set master [[array_macro $name] getMaster]
    set width [expr {max($width, [microns [$master getWidth]])}]
    set height [expr {$height + [microns [$master getHeight]]}]
  }
  lappend stack_widths $width
  set stack_height [expr {max($stack_height, $height)}]
}

# CHANNELS

# A stack's pins are on its west side at R0 and on its east side at MY. A gap that pins face holds
# the lanes of those macros; stacks back to back abut.
proc pins_east {stack} {
  return [expr {[lindex $stack 0] eq "MY"}]
}

set gaps {}
set channels 0
for {set i 0} {$i <= [llength $stacks]} {incr i} {
  set west [expr {$i > 0 && [pins_east [lindex $stacks [expr {$i - 1}]]]}]
  set east [expr {$i < [llength $stacks] && ![pins_east [lindex $stacks $i]]}]
  set channel [expr {$west || $east}]
  lappend gaps $channel
  incr channels $channel
}
# Stacks back to back keep a gap of their own: macro widths are off the site grid, and stacks
# snapped to it stood 10 nm apart, closer than the macros' metal spacing allows.
set back_gaps [expr {[llength $stacks] - 1 - ($channels - [lindex $gaps 0] - [lindex $gaps end])}]
set free_width [expr {$core_ux - $core_lx - [tcl::mathop::+ {*}$stack_widths] \
  - $back_gaps * $macro_back_gap - [llength $stacks] * $site_width}]
set channel_width [snap_down [expr {$free_width / $channels}] $site_width]
set spare [expr {$free_width - $channels * $channel_width}]
puts [format "%d stacks, %d channels of %.3f um, %.3f um spare" [llength $stacks] $channels $channel_width $spare]

# PLACEMENT

# Stacks stand on a common line at the band's north edge, as high as the core allows, so that the
# band below them is as tall as possible.
set band_top [snap_down [expr {$core_uy - $stack_height - 2 * $macro_stack_gap - $band_gap}] [expr {4 * $y_grid}]]
if {$band_top - $core_ly < $band_min_height} {
  error [format "band of %.2f um is below its minimum of %.2f um" [expr {$band_top - $core_ly}] $band_min_height]
}
puts [format "band %.2f um tall" [expr {$band_top - $core_ly}]]

set x [expr {$core_lx + $spare / 2}]
for {set i 0} {$i < [llength $stacks]} {incr i} {
  if {[lindex $gaps $i]} {
    set x [expr {$x + $channel_width}]
  } elseif {$i > 0} {
    set x [expr {$x + $macro_back_gap}]
  }
  set x [snap_up $x $site_width]
  set stack [lindex $stacks $i]
  set orientation [lindex $stack 0]
  set y [snap_up [expr {$band_top + $band_gap}] $macro_stack_gap]
  foreach name [lrange $stack 1 end] {
    set inst [array_macro $name]
    set master [$inst getMaster]
    set x_snapped $x
    place_macro -macro_name [$inst getName] -location [list $x_snapped $y] -orientation $orientation -exact
    # The next macro's M4 pins stay on the M4 tracks.
    set y [snap_up [expr {$y + [microns [$master getHeight]] + $macro_stack_gap}] $macro_stack_gap]
  }
  set x [expr {$x + [lindex $stack_widths $i]}]
}

# A strip without cells between the band and the stacks lets the wires from the register files'
# pins turn into the band. Without it the router left shorts along the stacks' south edges.
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $band_top] && [$box yMax] <= [dbu [expr {$band_top + $band_gap}]]} {
    odb::dbRow_destroy $row
    incr strip_rows
  }
}
puts "rows taken out under the stacks $strip_rows"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-40s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

save_stage engine 2_macros
