source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl

# One corner a session, as for the engine. The views are read from the routed DEF, which is what sign-off
# reads, and go to VIEW_DIR. VIEW_SPEF names the extraction to time with, by default the flow's own.
set corner $::env(VIEW_CORNER)
set dir [build_dir top]
set view_dir $dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir [file normalize $::env(VIEW_DIR)]
}
file mkdir $view_dir
set spef $dir/final.spef
if {[info exists ::env(VIEW_SPEF)]} {
  set spef [file normalize $::env(VIEW_SPEF)]
}

read_lefs [list $engine_lef]
read_def $dir/final.def
foreach lib [concat [set ${corner}_libs] $macro_libs [list $engine_models($corner)]] {
  read_liberty $lib
}

# ABSTRACT

# The grid gives the supply ports only short M8 pins at the die edge, while the bumps land on the M9
# straps. Every M9 strap of each supply therefore joins its port as a pin shape, in this session only.
set supply_layer M9
proc add_strap_pins {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no supply net and port $net_name"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "$net_name has no strap on $layer_name"
  }
  puts "$net_name: $straps straps on $layer_name added to the port"
}

if {$corner eq "slow"} {
  add_strap_pins VDD $supply_layer
  add_strap_pins VSS $supply_layer
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# TIMING MODEL

# As for the engine, one model serves both modes: the functional constraints with the test controls
# released and the chain outputs timed again. The top's constraints have no switch for the driving
# cell, so it is taken out while they are read.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $spef
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
unset_path_exceptions -to [get_ports scan_out*]
set_propagated_clock [all_clocks]

# The loads that the constraints set are timed wrongly until the parasitics are read again.
read_spef $spef
report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
