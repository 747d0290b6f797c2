set hold_mode func
set hold_from 16_route_eco
set hold_to 16_route_hold_func
source [file dirname [info script]]/16_route_hold.tcl
