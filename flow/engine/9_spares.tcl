source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 9_place

# SPARE CLUSTERS

insert_spares $spare_focus_units $spare_pitch $spare_reach_target
detailed_placement
check_placement -verbose
global_connect

# REACH AFTER LEGALIZATION

set clusters {}
foreach inst [insts_matching [list ${spare_prefix}*]] {
  regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [microns [$box xCenter]] [microns [$box yCenter]]]
}
set sites {}
dict for {cluster centres} $clusters {
  lappend sites [centroid $centres]
}
lassign [farthest_reach [std_cell_centres] $sites] worst centre
puts [format "spare reach %.1f um at (%.1f, %.1f)" $worst {*}$centre]
report_spares
report_design_area

save_stage engine 9_spares
