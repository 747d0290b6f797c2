source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/settings.tcl

open_stage top 5_pins

swap_scan_flops $scan_enable_port $scan_exclude_patterns
global_connect

save_stage top 6_scan_swap
