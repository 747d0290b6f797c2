# CLOCK ARRIVALS AT THE TOP

# Insertion delay inside the engine from a timing view: the rising edge of the min_ and
# max_clock_tree_path arcs of its clock pin, at the sharpest input slew of their tables.
proc engine_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit : "1ps"} $text]} {
    error "$lib_file is not in ps"
  }
  set insertion {}
  foreach bound {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $bound]
    if {![regexp $pattern $text -> value]} {
      error "$lib_file has no ${bound}_clock_tree_path"
    }
    dict set insertion $bound $value
  }
  return $insertion
}

proc engine_cells {} {
  global engine_master
  return [get_cells * -filter "ref_name == $engine_master"]
}

proc engine_clock_pins {clock} {
  return [get_pins -of_objects [engine_cells] -filter "name == $clock"]
}

# Clock pins of the top's own registers, clock gates and engines left out.
proc own_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the top's registers that launch into an engine input or capture from an engine output.
proc engine_port_register_pins {clock} {
  set engines [engine_cells]
  set inputs [get_pins -of_objects $engines -filter "direction == input && name != $clock"]
  set outputs [get_pins -of_objects $engines -filter "direction == output"]
  set cells {}
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                  [get_fanout -from $outputs -endpoints_only -only_cells]] {
    dict set cells [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [own_register_pins $clock] {
    if {[dict exists $cells [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_arrivals {pins clock scene} {
  set arrivals {}
  foreach pin $pins {
    set arrival [pin_arrival [get_full_name $pin] $clock $scene]
    if {$arrival ne {}} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Own registers, the engine port registers among them, and the engines' clock pins.
proc report_top_arrivals {clock scene} {
  puts "clock arrival at $scene, $clock"
  puts "  [arrival_summary registers [pin_arrivals [own_register_pins $clock] $clock $scene]]"
  puts "  [arrival_summary {engine port registers} [pin_arrivals [engine_port_register_pins $clock] $clock $scene]]"
  puts "  [arrival_summary {engine clock pins} [pin_arrivals [engine_clock_pins $clock] $clock $scene]]"
}

# Each engine's clock pin against the port registers' mean less the engine's own mean.
proc report_engine_clock_error {clock scene engine_mean} {
  set port_mean [mean [pin_arrivals [engine_port_register_pins $clock] $clock $scene]]
  set target [expr {$port_mean - $engine_mean}]
  set errors {}
  foreach arrival [pin_arrivals [engine_clock_pins $clock] $clock $scene] {
    lappend errors [expr {$arrival - $target}]
  }
  puts "  [arrival_summary [format {engine clock pins less their target of %.1f} $target] $errors]"
}

# CHAIN INPUTS

# Each chain input is timed for hold on the clock of its own chain (see time_chain_inputs).
proc time_scan_inputs {} {
  global scan_cfg_chains
  set cfg_scan_in [lmap chain $scan_cfg_chains {format {scan_in[%d]} $chain}]
  set core_scan_in {}
  foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ni $cfg_scan_in} {
      lappend core_scan_in $port
    }
  }
  time_chain_inputs clk_core $core_scan_in
  time_chain_inputs clk_cfg [get_ports $cfg_scan_in]
}
