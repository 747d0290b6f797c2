source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/regions.tcl
source $flow_dir/top/settings.tcl

open_stage top 1_floorplan
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $engine_master]
set engine_width [microns [$master getWidth]]
set engine_height [microns [$master getHeight]]

# ENGINES

# The engine count is read from the netlist. Engine e takes slot e, so fewer engines leave the slots of
# the east column free, south first.
set engines [llength [insts_of_master $engine_master]]
if {$engines < $min_engines || $engines > [dict size $engine_slots]} {
  error "$engines engines in the netlist, $min_engines to [dict size $engine_slots] fit the floorplan"
}
if {$engines != $engine_count} {
  error "$engines engines in the netlist, the settings plan $engine_count"
}
puts "$engines engines"

proc slot_box {slot} {
  global engine_width engine_height channel_width spine_height
  lassign $slot column row
  set x [expr {$column * ($engine_width + $channel_width)}]
  set y [expr {$row eq "north" ? $engine_height + $spine_height : 0.0}]
  return [list $x $y [expr {$x + $engine_width}] [expr {$y + $engine_height}]]
}

# The north row stands upright with its pins on its south edge; the south row is mirrored about x, so
# its pins face north. Both face the spine.
set free_slots {}
dict for {index slot} $engine_slots {
  if {$index >= $engines} {
    lappend free_slots $slot
    continue
  }
  set found [insts_matching [list [format $engine_pattern $index]]]
  if {[llength $found] != 1} {
    error "engine $index: [llength $found] instances match"
  }
  lassign [slot_box $slot] x y
  set orientation [expr {[lindex $slot 1] eq "north" ? "R0" : "MX"}]
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation -exact
}

# EAST-END LOGIC

# Free slots, all in the east column, take the top's own east-end logic, so that the die keeps its size
# and no gap opens beside the engines. The load and drain stages of the other columns stay free to
# follow their engines along the spine, but those of the east column join the region: with one engine
# left there, nothing else holds them under their column.
set groups {}
if {[llength $free_slots] > 0} {
  set region [odb::dbRegion_create $block $east_region]
  foreach slot $free_slots {
    if {[lindex $slot 0] != $engine_columns - 1} {
      error "free slot $slot is not in the east column"
    }
    lassign [slot_box $slot] x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $east_region]
  foreach inst [insts_matching $east_units] {
    if {![matches_pattern [$inst getName] $east_unit_exceptions]} {
      $group addInst $inst
    }
  }
  set east_column [expr {$engine_columns - 1}]
  foreach inst [insts_matching [lmap pattern $column_units {format $pattern $east_column}]] {
    $group addInst $inst
  }
  lappend groups $group
}

# INGRESS

# The ingress's port registers, staging FIFO and broadcast stage stand at the west end of the spine,
# beside their pins, because the specification leaves 350 ps from a pin to its first register.
set west_group [odb::dbGroup_create [odb::dbRegion_create $block $west_region] $west_region]
foreach inst [insts_matching $west_units] {
  if {![matches_pattern [$inst getName] $west_unit_exceptions]} {
    $west_group addInst $inst
  }
}
lappend groups $west_group

# EAST END OF THE SPINE

# Without free slots, a derivative keeps the egress's output stage, the register port and the status
# block at the east end of the spine, beside their pins, as the ingress is at the west end.
set east_group {}
if {$east_spine_region ne {} && [llength $free_slots] == 0} {
  set east_group [odb::dbGroup_create [odb::dbRegion_create $block $east_spine_region] $east_spine_region]
  foreach inst [insts_matching $east_units] {
    if {![matches_pattern [$inst getName] $east_unit_exceptions]} {
      $east_group addInst $inst
    }
  }
  lappend groups $east_group
}

# GATES OF THE REGIONS

set added [add_group_logic $groups $region_neutral]
foreach group $groups count $added {
  puts [format "region %s: %d cells, %d of them gates, %.1f um2" [$group getName] \
    [llength [$group getInsts]] $count [group_area $group]]
}

# The ingress region spans the spine's height and is as wide as its cells need at the region fill.
set spine_low $engine_height
set west_width [snap_up [expr {[group_area $west_group] / ($region_fill * $spine_height)}] 0.432]
odb::dbBox_create [$west_group getRegion] 0 [dbu $spine_low] [dbu $west_width] \
  [dbu [expr {$spine_low + $spine_height}]]
puts [format "region %s: 0 %.3f %.3f %.3f um" $west_region $spine_low $west_width [expr {$spine_low + $spine_height}]]
if {$east_group ne {}} {
  set die_width [microns [[$block getDieArea] xMax]]
  set east_width [snap_up [expr {[group_area $east_group] / ($region_fill * $spine_height)}] 0.432]
  set east_low [expr {$die_width - $east_width}]
  odb::dbBox_create [$east_group getRegion] [dbu $east_low] [dbu $spine_low] [dbu $die_width] \
    [dbu [expr {$spine_low + $spine_height}]]
  puts [format "region %s: %.3f %.3f %.3f %.3f um" $east_spine_region $east_low $spine_low $die_width \
    [expr {$spine_low + $spine_height}]]
}

save_stage top 2_macros
