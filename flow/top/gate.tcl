source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/gate.tcl
source $flow_dir/top/settings.tcl

open_stage top 9_spares [list $engine_model]

run_gate constraints {
  check_constraints $sdc_file {func shift}
}

run_gate macros {
  check_macros {*}$engine_grid [llength [insts_of_master $engine_master]]
}

run_gate supply {
  check_supply
}

run_gate scan {
  check_flop_names $netlist
  check_enable_tree $scan_enable_port $scan_enable_max_fanout
}

finish_gates top
