source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 6_scan_swap
set_wire_values

# A first placement without timing: it only gives the flops the locations that the chains follow.
global_placement -density $place_density -skip_io

save_stage engine 7_place_initial
