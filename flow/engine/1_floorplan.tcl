source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

read_lefs
read_libs
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use

# CELL AREA AT PLACEMENT

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# Every flop becomes a scan flop five sites wider.
set scan_area [expr {$flops * 5 * $site_width * $row_height}]
set placed_area [expr {($cell_area + $scan_area) * $growth_allowance}]
puts [format "cells %.0f um2, scan %.0f um2, macros %.0f um2, flops %d" $cell_area $scan_area $macro_area $flops]

# OUTLINE

set stack_height 0.0
foreach stack $stacks {
  set height $macro_stack_gap
  foreach name [lrange $stack 1 end] {
    set master [[array_macro $name] getMaster]
    set height [expr {$height + [microns [$master getHeight]]}]
  }
  set stack_height [expr {max($stack_height, $height)}]
}

# The top's die is 4w + 18.1 by 2h + 40.5 um for an engine of w by h, so it is 2:1 when w = h + 15.7.
set core_area [expr {$macro_area + $tap_share * $placed_area / $target_utilization}]
set height [expr {(-$aspect_offset + sqrt($aspect_offset ** 2 + 4 * $core_area)) / 2}]
set derived_height [snap_up [expr {max($height, $band_min_height + $stack_height + 1.0)}] $y_grid]
set derived_width [snap_up [expr {$core_area / $derived_height}] $x_grid]
if {$die_width eq {} || $die_height eq {}} {
  set die_width $derived_width
  set die_height $derived_height
}
puts [format "outline %.3f x %.3f um; the netlist at %.0f%% asks for %.3f x %.3f um" \
  $die_width $die_height [expr {100 * $target_utilization}] $derived_width $derived_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
make_asap7_tracks

save_stage engine 1_floorplan
