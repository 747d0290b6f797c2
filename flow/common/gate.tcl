# GATES

# Each gate prints one PASS or FAIL line. A gate that cannot be run fails too, so a missing file, an
# unread report or a Tcl error is never taken for a pass.
set gate_failures 0

proc gate {name ok detail} {
  global gate_failures
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr gate_failures
  }
}

proc run_gate {name script} {
  if {[catch {uplevel 1 $script} message]} {
    gate $name 0 "could not be checked: $message"
  }
}

proc finish_gates {level} {
  global gate_failures
  puts "[expr {$gate_failures ? "FAILED" : "PASSED"}]: $level, $gate_failures gates failed"
  exit [expr {$gate_failures ? 1 : 0}]
}

# Lines of a captured log that the tools print as warnings or errors.
proc warning_lines {log} {
  set found {}
  foreach line [split $log \n] {
    if {[regexp {^\s*(\[(WARNING|ERROR|CRITICAL)|Warning:|Error:)} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# CONSTRAINTS

# The constraints are read once for each mode, each into a mode and scene of its own. Any warning
# while reading fails: an object pattern that matches nothing only warns, and the command it feeds
# is then dropped or applies to less than was meant.
proc check_constraints {sdc_file modes} {
  set libraries [lmap library [get_libs *] {get_name $library}]
  set saved_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set log ""
    set status [catch {tee -variable log -quiet "read_sdc -mode $mode $sdc_file"} message]
    if {$status} {
      lappend log $message
    }
    set warnings [warning_lines $log]
    if {$status && [llength $warnings] == 0} {
      set warnings [list $message]
    }
    gate "sdc:$mode" [expr {!$status && [llength $warnings] == 0}] \
      "[llength $warnings] warnings reading [file tail $sdc_file] [lrange $warnings 0 3]"
    define_scene ${mode}_slow -mode $mode -liberty $libraries
  }
  set ::env(SIGNOFF_MODE) $saved_mode

  foreach mode $modes {
    set_mode $mode
    set log ""
    set clean [tee -variable log -quiet "check_setup -verbose"]

    # Spare flops stand with their clocks tied off, and only they may be unclocked. The timer's own
    # tagged warnings are no findings of the check.
    set spare_clocks 0
    set findings {}
    foreach line [split [string trim $log] \n] {
      if {[regexp {^\s+spare_c[0-9]+_flop[0-9]+/CLK$} $line]} {
        incr spare_clocks
      } elseif {[string trim $line] ne "" && ![regexp {^\[(WARNING|INFO) } $line]} {
        lappend findings $line
      }
    }
    set others {}
    foreach line $findings {
      if {!([regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks)} {
        lappend others $line
      }
    }
    gate "setup:$mode" [expr {($clean == 1 && $spare_clocks == 0) || ($spare_clocks > 0 && [llength $others] == 0)}] \
      "[llength $others] findings, $spare_clocks spare flop clocks tied off [lrange $others 0 5]"
  }
}

# MACROS

# check_placement looks at standard cells only. Blocks must be fixed, inside the core, apart from
# one another, and with their lower left corner on the level's grid.
proc check_macros {x_grid y_grid expected} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  gate macro:count [expr {[llength $macros] == $expected}] "[llength $macros] blocks, $expected expected"

  set unplaced {}
  set outside {}
  set off_grid {}
  set x_step [dbu $x_grid]
  set y_step [dbu $y_grid]
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend unplaced "$name [$inst getPlacementStatus]"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside $name
    }
    if {([$box xMin] - [$core xMin]) % $x_step != 0 || ([$box yMin] - [$core yMin]) % $y_step != 0} {
      lappend off_grid [format "%s at %.3f %.3f" $name [microns [$box xMin]] [microns [$box yMin]]]
    }
  }
  gate macro:fixed [expr {[llength $unplaced] == 0}] "[llength $unplaced] not fixed [lrange $unplaced 0 3]"
  gate macro:inside [expr {[llength $outside] == 0}] "[llength $outside] outside the core [lrange $outside 0 3]"
  gate macro:grid [expr {[llength $off_grid] == 0}] \
    "[llength $off_grid] off the $x_grid x $y_grid um grid [lrange $off_grid 0 3]"

  set overlaps {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
      }
    }
  }
  gate macro:overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 1]"
}

# SUPPLY

# The saved connections are checked as they stand: every supply pin of every instance on VDD or VSS,
# and each net's shapes joined into one grid that reaches its pins.
proc check_supply {} {
  set block [ord::get_db_block]
  set wrong {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  gate supply:pins [expr {$pins > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] of $pins supply pins off VDD and VSS [lrange $wrong 0 3]"

  foreach net_name {VDD VSS} {
    set log ""
    set status [catch {tee -variable log -quiet "check_power_grid -net $net_name"} result]
    gate supply:grid_$net_name [expr {!$status && $result == 1}] \
      "[expr {$status ? "stopped with $result" : ""}] [lrange [warning_lines $log] 0 3]"
  }
}

# SCAN

# Every flop of the netlist must keep its name through the scan swap, so that the comparison with the
# RTL can pair the registers.
proc check_flop_names {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set names [regexp -all -inline -line {^\s*DFFHQNx\d+_ASAP7_75t_\w+\s+(\S+)\s*\(} $text]
  set missing {}
  set count 0
  set block [ord::get_db_block]
  foreach {line name} $names {
    incr count
    set inst [$block findInst [string range $name [string equal [string index $name 0] "\\"] end]]
    if {$inst eq "NULL" || ![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
      lappend missing $name
    }
  }
  gate scan:names [expr {$count > 0 && [llength $missing] == 0}] \
    "[llength $missing] of $count netlist flops not found as flops under their own name [lrange $missing 0 3]"
}

# The scan enable reaches every scan flop through buffers and inverters alone, and no net of its tree
# drives more than the limit; left unbuffered, one net would drive every flop.
proc check_enable_tree {port max_fanout} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set reached 0
  set widest 0
  set buffers 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        incr buffers
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  gate scan:enable_tree [expr {$scan_flops > 0 && $reached == $scan_flops && $widest <= $max_fanout}] \
    "$reached of $scan_flops scan enables through $buffers buffers, widest net $widest loads, limit $max_fanout"
}
