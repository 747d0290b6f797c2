source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/spare_eco.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl

set dir [build_dir top]
set eco_dir $dir/eco
file mkdir $eco_dir
read_db $dir/final.odb
read_corner_libs {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $engine_models($corner)
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $dir/final.spef
}

# TRIAL NET

# A net that a flop's D pin alone loads, near a cluster, whose path keeps ample setup at SS and hold at
# FF after an inverter pair of about 30 ps at SS.
set eco_reach 5.0
set eco_setup_margin 200
set eco_hold_margin 20
set candidates [spare_eco_candidates $eco_reach]
puts "candidate nets within $eco_reach um of two free spare inverters: [llength $candidates]"
lassign [choose_spare_eco_net $candidates $eco_setup_margin $eco_hold_margin] distance net load inv_a inv_b
puts [format "chosen net %s, load %s, inverters %s and %s, %.1f um apart" [$net getName] \
  [[$load getInst] getName]/[[$load getMTerm] getName] [$inv_a getName] [$inv_b getName] $distance]
report_spare_eco_timing "extracted, before the spare ECO" $load

# REWIRING

set start [clock seconds]
set touched [insert_spare_inverter_pair $net $load $inv_a $inv_b eco_1]
puts "nets routed again: [join [lmap touched_net $touched {$touched_net getName}] {, }]"

# ROUTE AGAIN

route_spare_eco M2 M7 1500 $eco_dir/drc.rpt
puts "spare ECO routed in [expr {[clock seconds] - $start}] s"

# VIEWS

write_spare_eco $eco_dir
report_spare_eco_timing "extracted, after the spare ECO" $load
