# UNIT REGIONS

# The netlist is flat, so only registers and clock gates carry their unit's name. A region keeps out every
# cell that is not in its group, so the unnamed gates between a unit's own registers must join the group
# too, or they would be pushed outside the region and stretch the unit's paths.

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc signal_iterms {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

# A register's bit: its group's, none for neutral ones (engines, resets), else the bit for other units.
proc endpoint_bit {inst} {
  global region_member region_other_bit region_neutral
  set name [$inst getName]
  if {[info exists region_member($name)]} {
    return [expr {1 << $region_member($name)}]
  }
  if {[[$inst getMaster] isBlock] || [matches_pattern $name $region_neutral]} {
    return 0
  }
  return $region_other_bit
}

# Groups of the registers that reach a gate (direction in) or that it reaches (direction out).
proc cone_bits {inst direction} {
  global cone_memo
  set key "$direction [$inst getName]"
  if {[info exists cone_memo($key)]} {
    return $cone_memo($key)
  }
  set cone_memo($key) 0
  set bits 0
  set own_type [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
  set far_type [expr {$direction eq "in" ? "OUTPUT" : "INPUT"}]
  foreach iterm [signal_iterms $inst $own_type] {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] ne $far_type} {
        continue
      }
      set far [$other getInst]
      if {[is_register $far]} {
        set bits [expr {$bits | [endpoint_bit $far]}]
      } else {
        set bits [expr {$bits | [cone_bits $far $direction]}]
      }
    }
  }
  set cone_memo($key) $bits
  return $bits
}

# Adds to each group the gates whose registers on both sides belong to that group alone.
proc add_group_logic {groups neutral_patterns} {
  global region_member region_other_bit region_neutral cone_memo
  array unset region_member
  array unset cone_memo
  set region_neutral $neutral_patterns
  set index 0
  foreach group $groups {
    foreach inst [$group getInsts] {
      set region_member([$inst getName]) $index
    }
    incr index
  }
  set region_other_bit [expr {1 << $index}]
  set added [lrepeat [llength $groups] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set bits [expr {[cone_bits $inst in] | [cone_bits $inst out]}]
    if {$bits == 0 || $bits >= $region_other_bit || ($bits & ($bits - 1)) != 0} {
      continue
    }
    set index [expr {int(log($bits) / log(2) + 0.5)}]
    [lindex $groups $index] addInst $inst
    lset added $index [expr {[lindex $added $index] + 1}]
  }
  return $added
}

proc group_area {group} {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
