# SPARE CELLS

# Every spare is named spare_c<cluster>_<kind><index>, its tie cells spare_c<cluster>_tie<index> and
# their nets spare_c<cluster>_lo<index>, so that scripts tell them apart by the prefix spare_.
set spare_prefix spare_

# Cluster mix: kind, master and count. The scan flop is the design's own, so that its input mux can
# serve as the enable of a spare register.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L   3
  nand  NAND2xp5_ASAP7_75t_L 4
  nor   NOR2xp33_ASAP7_75t_L 4
  inv   INVx1_ASAP7_75t_L    6
  aoi   AOI21xp5_ASAP7_75t_L 1
  oai   OAI21xp5_ASAP7_75t_L 1
  aoib  AOI22xp5_ASAP7_75t_L 1
  xnor  XNOR2xp5_ASAP7_75t_L 1
  buf   BUFx2_ASAP7_75t_L    1
  delay HB1xp67_ASAP7_75t_L  1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16

proc is_spare {inst} {
  global spare_prefix
  return [string match ${spare_prefix}* [$inst getName]]
}

# Centres of the placed standard cells, spares aside, in microns.
proc std_cell_centres {{patterns {*}}} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [is_spare $inst] || ![$inst isPlaced]} {
      continue
    }
    if {![matches_pattern [$inst getName] $patterns]} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [list [microns [$box xCenter]] [microns [$box yCenter]]]
  }
  return $centres
}

proc nearest_centre {centres x y} {
  set best {}
  set best_distance 1e30
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $centre
    }
  }
  return $best
}

proc centroid {centres} {
  set sum_x 0.0
  set sum_y 0.0
  foreach centre $centres {
    lassign $centre x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $centres]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc farthest_reach {centres sites} {
  set worst 0.0
  set worst_centre {}
  foreach centre $centres {
    lassign $centre x y
    set nearest 1e30
    foreach site $sites {
      lassign $site sx sy
      set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_centre $centre
    }
  }
  return [list $worst $worst_centre]
}

# CLUSTER SITES

# A site stands on a placed cell, so that the legalizer finds rows next to it. The focus units get a
# cluster of their own at their centroid; a regular grid follows the cell area, leaving out squares of
# a few cells (taps along an edge); further sites are added at the farthest cell until every cell lies
# within the reach.
proc spare_sites {focus_units pitch reach {min_cells 100}} {
  set centres [std_cell_centres]
  set sites {}

  foreach {unit patterns} $focus_units {
    set unit_centres [std_cell_centres $patterns]
    if {[llength $unit_centres] == 0} {
      error "spare focus unit $unit matches no placed cell"
    }
    set site [nearest_centre $unit_centres {*}[centroid $unit_centres]]
    lappend sites $site
    puts [format "spare site %2d  %-10s (%.1f, %.1f) for %d cells" [llength $sites] $unit {*}$site \
      [llength $unit_centres]]
  }

  set bins {}
  foreach centre $centres {
    lassign $centre x y
    dict lappend bins [list [expr {int(floor($x / $pitch))}] [expr {int(floor($y / $pitch))}]] $centre
  }
  foreach key [lsort [dict keys $bins]] {
    set members [dict get $bins $key]
    if {[llength $members] < $min_cells} {
      continue
    }
    set site [nearest_centre $members {*}[centroid $members]]
    lassign [nearest_centre $sites {*}$site] near_x near_y
    if {$near_x ne "" && hypot($near_x - [lindex $site 0], $near_y - [lindex $site 1]) < $pitch / 3.0} {
      continue
    }
    lappend sites $site
    puts [format "spare site %2d  grid %-5s (%.1f, %.1f) for %d cells" [llength $sites] [join $key ,] {*}$site \
      [llength $members]]
  }

  while 1 {
    lassign [farthest_reach $centres $sites] worst centre
    if {$worst <= $reach} {
      break
    }
    lappend sites $centre
    puts [format "spare site %2d  reach (%.1f, %.1f) was %.1f um away" [llength $sites] {*}$centre $worst]
  }
  return $sites
}

# CLUSTERS

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc place_near {inst x y} {
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A site inside a unit region puts its cluster into that region's group, or the legalizer would push
# the cluster out of the region.
proc region_groups_at {x y} {
  set groups {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        set groups [concat $groups [$region getGroups]]
        break
      }
    }
  }
  return $groups
}

# Each cluster is set down in one row centred on its site, and the legalizer spreads it. Every input is
# tied low through a tie cell of its own cluster, outputs are left open, and the clock pins of the flops
# are tied too, so that no spare toggles or loads the tree.
proc insert_spare_cluster {index x y} {
  global spare_prefix spare_mix spare_tie_master spare_tie_fanout
  set block [ord::get_db_block]
  set cluster [format "%sc%02d" $spare_prefix $index]
  set width 0.0
  foreach {kind master_name count} $spare_mix {
    set width [expr {$width + $count * [microns [[find_master $master_name] getWidth]]}]
  }
  set cursor [expr {$x - $width / 2.0}]
  set x [expr {$x - $width / 2.0}]
  set inputs {}
  set insts {}
  foreach {kind master_name count} $spare_mix {
    set master [find_master $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${cluster}_$kind$i]
      place_near $inst $cursor $y
      set cursor [expr {$cursor + [microns [$master getWidth]]}]
      lappend insts $inst
      foreach pin [signal_inputs $master] {
        lappend inputs [$inst findITerm $pin]
      }
    }
  }

  set tie_master [find_master $spare_tie_master]
  set tie_output {}
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }
  set ties [expr {int(ceil(double([llength $inputs]) / $spare_tie_fanout))}]
  set per_tie [expr {int(ceil(double([llength $inputs]) / $ties))}]
  for {set t 0} {$t < $ties} {incr t} {
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie$t]
    set net [odb::dbNet_create $block ${cluster}_lo$t]
    set offset [expr {$x + ($cursor - $x) * ($t + 0.5) / $ties}]
    place_near $tie $offset [expr {$y + 0.27}]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs [expr {$t * $per_tie}] [expr {($t + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie
  }
  set groups [region_groups_at [expr {$x + $width / 2.0}] $y]
  foreach inst $insts {
    $inst setDoNotTouch 1
    foreach group $groups {
      $group addInst $inst
    }
  }
  if {[llength $groups]} {
    puts "spare cluster $cluster joins [lmap group $groups {$group getName}]"
  }
  return $insts
}

proc insert_spares {focus_units pitch reach} {
  set sites [spare_sites $focus_units $pitch $reach]
  set index 0
  set count 0
  foreach site $sites {
    incr count [llength [insert_spare_cluster $index {*}$site]]
    incr index
  }
  puts "spares: $index clusters, $count cells"
  return $sites
}

# Spares by master, with their area in square microns.
proc report_spares {} {
  set counts {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach name [lsort [dict keys $counts]] {
    puts [format "spare %-24s %5d" $name [dict get $counts $name]]
  }
  puts [format "spare area %.2f um2" $area]
}
