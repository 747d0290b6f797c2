source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/image.tcl
source $flow_dir/top/settings.tcl

# The placed stage by default; IMAGE_STAGE=final draws the routed top.
set stage 9_spares
set name $design
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
if {$stage eq "final"} {
  set name ${design}_routed
}
open_picture top $stage [list $engine_lef]
set colours {
  u_ingress*  {60 140 255}
  u_dispatch* {40 220 220}
  u_release*  {240 220 40}
  u_egress*   {60 190 60}
  u_budget*   {230 60 60}
  u_regs*     {230 90 230}
  u_cdc*      {230 90 230}
  u_status*   {180 120 240}
  u_reset*    {250 150 40}
}
save_picture top $name.png $colours

# The spine is drawn again at a larger scale, since its cells are too small to tell apart on the die.
set engine_height [microns [[[ord::get_db] findMaster $engine_master] getHeight]]
set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]
save_picture top ${name}_spine.png $colours \
  [list 0 [expr {$engine_height - 5}] $die_width [expr {$engine_height + $spine_height + 5}]]
