source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/top/settings.tcl

open_stage top 1_floorplan
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $engine_master]
set engine_width [microns [$master getWidth]]
set engine_height [microns [$master getHeight]]

# ENGINES

# The engine count is read from the netlist. Engine e takes slot e, so fewer engines leave the east
# end of the south row free.
set engines [llength [insts_of_master $engine_master]]
if {$engines < $min_engines || $engines > [dict size $engine_slots]} {
  error "$engines engines in the netlist, $min_engines to [dict size $engine_slots] fit the floorplan"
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

# Free slots at the east end of the south row, with the channels between them, take the top's own
# east-end logic, so that the die keeps its size and no gap opens beside the engines. The per-column
# stages of those units stay free to follow their engine columns along the spine.
if {[llength $free_slots] > 0} {
  set boxes [lmap slot $free_slots {slot_box $slot}]
  set region_lx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set region_ux [microns [[$block getDieArea] xMax]]
  set region_uy $engine_height
  foreach slot $free_slots {
    if {[lindex $slot 1] ne "south"} {
      error "free slot $slot is not in the south row"
    }
  }
  set region [odb::dbRegion_create $block $east_region]
  odb::dbBox_create $region [dbu $region_lx] 0 [dbu $region_ux] [dbu $region_uy]
  set group [odb::dbGroup_create $region $east_region]
  set members 0
  foreach inst [insts_matching $east_units] {
    if {![matches_pattern [$inst getName] $east_unit_exceptions]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "%d free slots: region %s %.3f 0 %.3f %.3f um holds %d cells" [llength $free_slots] \
    $east_region $region_lx $region_ux $region_uy $members]
}

save_stage top 2_macros
