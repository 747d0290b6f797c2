set hold_mode shift
set hold_from 16_route_hold_func
set hold_to 16_route_hold_shift
source [file dirname [info script]]/16_route_hold.tcl
