# CORNERS

set fast_libs {}
set typical_libs {}
foreach vt $vt_flavors {
  foreach {name process} {fast_libs FF typical_libs TT} {
    lappend $name \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
}

# Hold is repaired with both corners loaded. The register files have one typical view, which serves
# both corners under the derates of the constraints.
proc read_corner_libs {corners} {
  global slow_libs fast_libs typical_libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    set libs [set ${corner}_libs]
    foreach lib [concat $libs $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Opens a stage with the libraries of one corner or of several.
proc open_stage_corners {level stage corners} {
  read_db [build_dir $level]/$stage.odb
  read_corner_libs $corners
}

# CLOCK ARRIVALS

# Mean, least and greatest clock arrival at the register clock pins and at the register files' clock
# pins, from report_arrival of the rising edge, midway between early and late.
proc pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc arrival_summary {label values} {
  if {[llength $values] == 0} {
    return "$label: none"
  }
  set sum [tcl::mathop::+ {*}$values]
  return [format "%s: %d pins, mean %.1f, min %.1f, max %.1f" $label [llength $values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Arrivals at the register clock pins, clock gates left out.
proc register_arrivals {clock scene} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin] $clock $scene]
    if {$arrival ne {}} {
      lappend registers $arrival
    }
  }
  return $registers
}

proc report_clock_arrivals {clock scene} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin] $clock $scene]
    if {$arrival ne {}} {
      lappend registers $arrival
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {rclk wclk} {
      set arrival [pin_arrival "[$inst getName]/$pin_name" $clock $scene]
      if {$arrival ne {}} {
        lappend macros $arrival
      }
    }
  }
  puts "clock arrival at $scene, $clock"
  puts "  [arrival_summary registers $registers]"
  puts "  [arrival_summary {register files} $macros]"
}

# Cells by master pattern, counted in the block.
proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# CHAIN INPUTS

# The flow mode holds the chain inputs at 0, as the functional mode does, so the hold of each chain's
# first flop would go unrepaired. Hold repair times them as shift mode does; their setup stays open.
proc time_chain_inputs {clock ports} {
  unset_case_analysis $ports
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $ports
}
