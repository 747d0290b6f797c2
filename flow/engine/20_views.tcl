source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/engine/settings.tcl

# One corner a session: with several corners loaded, a view took the slow corner's clock-to-output.
# The routed block gives the views of record; the placed block gives early ones, so that the top can
# be laid out before the block is routed.
set corner $::env(VIEW_CORNER)
set source routed
if {[info exists ::env(VIEW_SOURCE)]} {
  set source $::env(VIEW_SOURCE)
}
set dir [build_dir engine]
if {$source eq "routed"} {
  set view_dir $dir
  read_db $dir/final.odb
} elseif {$source eq "placed"} {
  set view_dir $dir/placed
  file mkdir $view_dir
  read_db $dir/9_place.odb
} else {
  error "unknown view source $source"
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}

# ABSTRACT

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# TIMING MODEL

# One model serves both modes of the top, which sets its own test controls. It is written from the
# functional constraints with the test controls released and the chain outputs timed again, so that
# it holds the chain arcs as well as the functional ones.
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1
if {$source eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
unset_path_exceptions -to [get_ports scan_out*]
set_wire_values
if {$source eq "routed"} {
  set_propagated_clock [all_clocks]
  read_spef $dir/final.spef
} else {
  estimate_parasitics -placement
}
report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
