source [file dirname [info script]]/../flow/common/stage.tcl
source $flow_dir/common/query.tcl
source [file dirname [info script]]/spare_use.tcl

# Distance from every placed standard cell of a level to the nearest cluster of free spares, centre to
# centre. SPARE_LEVEL is engine or top, SPARE_STAGE the database (final unless given, 9_spares at
# placement), SPARE_DATABASE a database elsewhere (an ECO layout). Used spares count as design cells.
# For the fault run, SPARE_DROP_CLUSTERS leaves out, one after another, that many clusters nearest the
# farthest cell, and SPARE_WIRE_CLUSTERS puts the outputs of every spare of that many such clusters on
# nets of their own in memory, so that the clusters are used up by the rule itself.
set level $::env(SPARE_LEVEL)
set stage final
if {[info exists ::env(SPARE_STAGE)]} {
  set stage $::env(SPARE_STAGE)
}
set drop 0
if {[info exists ::env(SPARE_DROP_CLUSTERS)]} {
  set drop $::env(SPARE_DROP_CLUSTERS)
}
set wire 0
if {[info exists ::env(SPARE_WIRE_CLUSTERS)]} {
  set wire $::env(SPARE_WIRE_CLUSTERS)
}
set limit 30.0
set database [build_dir $level]/$stage.odb
if {[info exists ::env(SPARE_DATABASE)]} {
  set database $::env(SPARE_DATABASE)
}

proc fail {message} {
  global level stage
  puts "FAIL spare:reach $level $stage $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

# CELLS AND CLUSTERS

# Fillers and decaps are left out, taps are kept, since an ECO may need a spare beside any of them. A
# cluster serves while it has a free spare other than a tie cell, and its centre is that of its free
# cells.
proc survey {} {
  global block
  set cells {}
  set members {}
  set serving {}
  set free 0
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    set box [$inst getBBox]
    set centre [list [microns [$box xCenter]] [microns [$box yCenter]]]
    if {[is_free_spare $inst]} {
      if {![regexp {^spare_c([0-9]+)_([a-z]+)[0-9]+$} $name -> cluster kind]} {
        fail "spare $name is not named spare_cNN_<kind><index>"
      }
      dict lappend members $cluster $centre
      if {$kind ne "tie"} {
        dict set serving $cluster 1
      }
      incr free
      continue
    }
    if {[is_spare_name $inst]} {
      incr used
    }
    lappend cells [list $name {*}$centre]
  }
  set centres {}
  dict for {cluster points} $members {
    if {![dict exists $serving $cluster]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    dict set centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return [list $cells $centres $free $used]
}

# FARTHEST CELL

proc farthest {cells centres} {
  set worst {"" 0 0 -1.0 ""}
  foreach cell $cells {
    lassign $cell name x y
    set nearest 1e30
    set serving ""
    dict for {cluster centre} $centres {
      lassign $centre cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set serving $cluster
      }
    }
    if {$nearest > [lindex $worst 3]} {
      set worst [list $name $x $y $nearest $serving]
    }
  }
  return $worst
}

# FAULT RUN: CLUSTERS USED UP

set wired {}
for {set i 0} {$i < $wire} {incr i} {
  lassign [survey] cells centres
  set cluster [lindex [farthest $cells $centres] 4]
  if {$cluster eq ""} {
    fail "no cluster left to wire"
  }
  foreach inst [$block getInsts] {
    if {![string match spare_c${cluster}_* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block fault_[$inst getName]_[[$iterm getMTerm] getName]]
      }
    }
  }
  lappend wired c$cluster
}

lassign [survey] cells centres free used
if {[llength $cells] == 0} {
  fail "no placed standard cells in $database"
}
if {$free + $used == 0} {
  fail "no spare cells in $database"
}

set dropped {}
for {set i 0} {$i < $drop} {incr i} {
  set serving [lindex [farthest $cells $centres] 4]
  dict unset centres $serving
  lappend dropped c$serving
}
if {[dict size $centres] == 0} {
  fail "no cluster with a free spare left"
}

lassign [farthest $cells $centres] name x y worst serving
puts "spare reach of the $level at $stage ($database)"
puts [format "  clusters      %d with a free spare" [dict size $centres]]
puts [format "  free spares   %d" $free]
puts [format "  used spares   %d, counted as design cells" $used]
puts [format "  other cells   %d, used spares among them (fillers, decaps and macros aside)" [llength $cells]]
if {[llength $wired] > 0} {
  puts "  wired up      [join $wired { }]"
}
if {[llength $dropped] > 0} {
  puts "  left out      [join $dropped { }]"
}
puts [format "  farthest cell %s at (%.2f, %.2f) um, %.2f um from cluster c%s at (%.2f, %.2f)" \
  $name $x $y $worst $serving {*}[dict get $centres $serving]]
if {$worst > $limit} {
  fail [format "%.2f um from %s to the nearest cluster of free spares, limit %.0f um" $worst $name $limit]
}
puts [format "PASS spare:reach %s %s %.2f um at most over free spares, limit %.0f um" $level $stage $worst $limit]
