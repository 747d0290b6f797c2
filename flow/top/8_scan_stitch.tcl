source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/settings.tcl

open_stage top 7_place_initial

# No chain mixes two clocks. Each clock gets as many of the top's own chains as it needs for chains
# of about the target length, in the order of the clocks' names; chain ports left over stay tied off.
set domains [scan_domains]
if {[dict exists $domains ""]} {
  error "[llength [dict get $domains {}]] scan flops with no clock port behind them"
}
set left $scan_own_chains
foreach clock [lsort [dict keys $domains]] {
  set count [llength [dict get $domains $clock]]
  set share [expr {($count + $scan_chain_target - 1) / $scan_chain_target}]
  if {$share > [llength $left]} {
    error "$clock needs $share chains, [llength $left] chain ports are left"
  }
  puts "$clock: $count flops on $share chains"
  stitch_scan_chains [dict get $domains $clock] [lrange $left 0 [expr {$share - 1}]] \
    $scan_in_port $scan_out_port $scan_walk_row $scan_last_exclude_patterns
  set left [lrange $left $share end]
}
puts "chain ports left tied off: $left"

save_stage top 8_scan_stitch
