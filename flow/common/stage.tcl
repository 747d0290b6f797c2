# STAGE FRAME

set flow_dir [file normalize [file dirname [info script]]/..]
set repo_dir [file normalize $flow_dir/..]
source $flow_dir/common/platform.tcl

set threads 8
if {[info exists ::env(PD_THREADS)]} {
  set threads $::env(PD_THREADS)
}
set_thread_count $threads

# Options of the router's own go in a hook file outside the flow.
set ::hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc build_dir {level} {
  global repo_dir
  set dir $repo_dir/build/pd/$level
  if {[info exists ::env(PD_BUILD)]} {
    set dir $::env(PD_BUILD)/$level
  }
  file mkdir $dir
  return $dir
}

proc open_stage {level stage {extra_libs {}}} {
  read_db [build_dir $level]/$stage.odb
  read_libs $extra_libs
}

proc save_stage {level stage} {
  set dir [build_dir $level]
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
  puts "saved $dir/$stage.odb"
}
