source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/top/settings.tcl

read_lefs [list $engine_lef]
read_libs
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use

# OUTLINE

# Engines abut the die's edges, so the die is four engines and three channels wide, and two engines
# and the spine high.
set master [[ord::get_db] findMaster $engine_master]
set engine_width [microns [$master getWidth]]
set engine_height [microns [$master getHeight]]
set die_width [expr {$engine_columns * $engine_width + ($engine_columns - 1) * $channel_width}]
set die_height [expr {2 * $engine_height + $spine_height}]
puts [format "engine %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $engine_width $engine_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
make_asap7_tracks

save_stage top 1_floorplan
