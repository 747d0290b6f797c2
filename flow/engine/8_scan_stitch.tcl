source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 7_place_initial

# The engine has one clock, so its chains are cut from one walk.
set domains [scan_domains]
if {[dict size $domains] != 1} {
  error "scan flops on [dict size $domains] clocks: [dict keys $domains]"
}
set chain_indices {}
for {set i 0} {$i < $scan_chains} {incr i} {
  lappend chain_indices $i
}
stitch_scan_chains [lindex $domains 1] $chain_indices $scan_in_port $scan_out_port $scan_walk_row \
  $scan_last_exclude_patterns

save_stage engine 8_scan_stitch
