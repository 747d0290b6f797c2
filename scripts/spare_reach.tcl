source [file dirname [info script]]/../flow/common/stage.tcl
source $flow_dir/common/query.tcl

# Distance from every placed standard cell of a level to the nearest spare cluster, centre to centre.
# SPARE_LEVEL is engine or top, SPARE_STAGE the database (final unless given, 9_spares at placement).
# SPARE_DROP_CLUSTERS leaves out, one after another, that many clusters nearest the farthest cell, so
# that the fault run can show a failure on a database that is otherwise the real one.
set level $::env(SPARE_LEVEL)
set stage final
if {[info exists ::env(SPARE_STAGE)]} {
  set stage $::env(SPARE_STAGE)
}
set drop 0
if {[info exists ::env(SPARE_DROP_CLUSTERS)]} {
  set drop $::env(SPARE_DROP_CLUSTERS)
}
set limit 30.0
set database [build_dir $level]/$stage.odb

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

# Fillers and decaps are left out, taps are kept, since an ECO may need a spare beside any of them.
set cells {}
set spares 0
set clusters {}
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
  if {[string match spare_* $name]} {
    if {![regexp {^spare_c([0-9]+)_[a-z]+[0-9]+$} $name -> cluster]} {
      fail "spare $name is not named spare_cNN_<kind><index>"
    }
    dict lappend clusters $cluster $centre
    incr spares
    continue
  }
  lappend cells [list $name {*}$centre]
}
if {[llength $cells] == 0} {
  fail "no placed standard cells in $database"
}
if {$spares == 0} {
  fail "no spare cells in $database"
}

set centres {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength $members]
  dict set centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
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

set dropped {}
for {set i 0} {$i < $drop} {incr i} {
  set serving [lindex [farthest $cells $centres] 4]
  dict unset centres $serving
  lappend dropped c$serving
}
if {[dict size $centres] == 0} {
  fail "no clusters left"
}

lassign [farthest $cells $centres] name x y worst serving
puts "spare reach of the $level at $stage ($database)"
puts [format "  clusters      %d" [dict size $centres]]
puts [format "  spare cells   %d" $spares]
puts [format "  other cells   %d (fillers, decaps and macros aside)" [llength $cells]]
if {[llength $dropped] > 0} {
  puts "  left out      [join $dropped { }]"
}
puts [format "  farthest cell %s at (%.2f, %.2f) um, %.2f um from cluster c%s at (%.2f, %.2f)" \
  $name $x $y $worst $serving {*}[dict get $centres $serving]]
if {$worst > $limit} {
  fail [format "%.2f um from %s to the nearest cluster, limit %.0f um" $worst $name $limit]
}
puts [format "PASS spare:reach %s %s %.2f um at most, limit %.0f um" $level $stage $worst $limit]
