# DATABASE QUERIES

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Names are matched without the escapes of the netlist (g_lane\[3\] reads g_lane[3]).
proc matches_pattern {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[matches_pattern [$inst getName] $patterns]} {
      lappend found $inst
    }
  }
  return $found
}

# A macro is named by its array and index (post3), and found through that array's instance pattern.
proc array_macro {name} {
  global array_patterns
  if {![regexp {^([a-z0-9_]*[a-z_])([0-9]+)$} $name -> array index]} {
    error "macro name $name is not an array and an index"
  }
  set pattern [format [dict get $array_patterns $array] $index]
  set found {}
  foreach inst [insts_matching [list $pattern]] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Obstructions on one layer over the pin edge of every macro, from outside microns beyond the edge to
# inside microns within it.
proc macro_pin_keepouts {layer_name inside outside} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set low [expr {[$box xMin] - [dbu $outside]}]
      set high [expr {[$box xMin] + [dbu $inside]}]
    } else {
      set low [expr {[$box xMax] - [dbu $inside]}]
      set high [expr {[$box xMax] + [dbu $outside]}]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $low [$box yMin] $high [$box yMax]]
  }
  return $keepouts
}
