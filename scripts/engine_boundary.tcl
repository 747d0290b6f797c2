source [file dirname [info script]]/../flow/common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl

# Earliest arrival of the top's data at each engine input, counted from the engine's mean register
# arrival (both early), on the routed top at one corner. This is what the engine's minimum input
# delay may count on.
set corner fast
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set dir [build_dir top]
read_db $dir/final.odb
read_corner_libs [list $corner]
read_liberty -corner $corner $engine_models($corner)
source $dir/engine_clock_$corner.tcl
read_spef $dir/final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc early_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $early
  }
  error "no arrival of $clock at $pin"
}

# The engine's mean register arrival is taken early as well, with the cells' early derate.
set early_derate 0.95
set groups {}
foreach engine [engine_cells] {
  set name [get_full_name $engine]
  set mean [expr {[early_arrival $name/clk_core clk_core $corner] + $early_derate * $engine_clock_mean($corner)}]
  foreach pin [get_pins -of_objects $engine -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {![regexp {^(ld_|ctl_)} $port]} {
      continue
    }
    set arrival [get_property $pin arrival_min]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no data arrival at $name/$port"
    }
    regsub {\[\d+\]$} $port {} bus
    dict lappend groups $bus [expr {$arrival - $mean}]
  }
}
puts "earliest data at the inputs of the [llength [engine_cells]] engines of [[ord::get_db_block] getName] at $corner,\
  from the engines' early mean register arrival"
set all {}
foreach bus [lsort [dict keys $groups]] {
  set values [dict get $groups $bus]
  set all [concat $all $values]
  puts [format "  %-18s %5d pins  least %6.1f  mean %6.1f ps" $bus [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
if {[llength $all] == 0} {
  error "no engine inputs found"
}
puts [format "  %-18s %5d pins  least %6.1f ps" all [llength $all] [tcl::mathfunc::min {*}$all]]
