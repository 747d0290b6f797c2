# SCAN INSERTION BY DATABASE EDITS

# Swaps every DFFHQN for the SDFH of the same drive and ties its enable to the scan enable port. SDFH has
# no reset and only a QN output, like the flop it replaces, so the function is kept.
proc swap_scan_flops {enable_port exclude_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_$flavor]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name.
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  puts "$swapped flops swapped to scan flops, $kept kept out of the chains"
  return $swapped
}

# The clock port behind a flop, traced back through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Scan flops by the clock port that clocks them.
proc scan_domains {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root $inst] $inst
    }
  }
  return $domains
}

# Chains are cut from one serpentine walk over the placed flops: rows of the given height, west to east
# and back. Where a chain would end on a synchronizer's first stage, the nearest other flop of that chain
# is moved to its end.
proc stitch_scan_chains {insts chain_indices in_port out_port row_height last_patterns} {
  set block [ord::get_db_block]
  set row [dbu $row_height]
  set flops {}
  foreach inst $insts {
    set box [$inst getBBox]
    set band [expr {[$box yMin] / $row}]
    set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
    lappend flops [list $inst $band $x]
  }
  set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
  set total [llength $flops]
  set chains [llength $chain_indices]

  set first 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $chain_indices $chain]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    if {[matches_any [lindex $flops $last 0] $last_patterns]} {
      set j [expr {$last - 1}]
      while {$j >= $first && [matches_any [lindex $flops $j 0] $last_patterns]} {
        incr j -1
      }
      if {$j < $first} {
        error "scan chain $index holds only synchronizer first stages"
      }
      set moved [lindex $flops $j]
      set flops [linsert [lreplace $flops $j $j] $last $moved]
    }
    set in_net [[$block findBTerm "$in_port\[$index\]"] getNet]
    set previous $in_net
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $flops $i 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out [$block findBTerm "$out_port\[$index\]"] $previous
    lappend lengths "$index:[expr {$last - $first + 1}]"
    set first [expr {$last + 1}]
  }
  puts "scan chains (index:flops) [join $lengths {, }]"
  return $lengths
}

proc matches_any {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The output port keeps its buffer if it has one; the tie that fed it is left without load.
proc connect_scan_out {bterm net} {
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
        return
      }
      $iterm disconnect
    }
  }
  $bterm disconnect
  $bterm connect $net
}
