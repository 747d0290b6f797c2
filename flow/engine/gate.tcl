source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/gate.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 9_spares

run_gate constraints {
  check_constraints $sdc_file {func shift}
}

set macro_count 0
foreach stack $stacks {
  incr macro_count [expr {[llength $stack] - 1}]
}
run_gate macros {
  check_macros {*}$macro_grid $macro_count
}

run_gate supply {
  check_supply
}

run_gate scan {
  check_flop_names $netlist
  check_enable_tree $scan_enable_port $scan_enable_max_fanout
}

finish_gates engine
