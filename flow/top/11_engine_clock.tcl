source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/engine/settings.tcl

# The engine's port budgets count from the mean clock arrival at its registers, which its timing view
# does not carry (its clock tree arcs give only the earliest and latest sink). The mean is read here
# from the engine's own layout, one corner a session, as the engine's constraints compute it. The
# placed block has no tree, and its views are written with ideal clocks, so its mean is 0.
set corner $::env(ENGINE_CORNER)
set source routed
if {[info exists ::env(ENGINE_SOURCE)]} {
  set source $::env(ENGINE_SOURCE)
}
set dir [build_dir engine]
if {$source eq "routed"} {
  read_db $dir/final.odb
} elseif {$source eq "placed"} {
  read_db $dir/9_place.odb
} else {
  error "unknown engine source $source"
}
read_corner_libs [list $corner]

# As for the views, the clock port has no driving cell: at the top, the top's tree drives it.
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1
if {$source eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set_wire_values
if {$source eq "routed"} {
  set_propagated_clock [all_clocks]
  read_spef $dir/final.spef
}
set engine_mean [mean_clock_arrival clk_core]

set channel [open [build_dir top]/engine_clock_$corner.tcl w]
puts $channel [format "set engine_clock_mean(%s) %.1f" $corner $engine_mean]
close $channel
puts [format "engine mean clock arrival at %s: %.1f ps" $corner $engine_mean]
