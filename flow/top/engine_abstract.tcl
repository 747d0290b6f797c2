# tclsh flow/top/engine_abstract.tcl VIEW.lef TOP_COPY.lef
#
# The engine's abstract blocks each of its layers over the whole block, its pins included, and a little
# beyond its south edge, so the router can reach no pin without a short, and the top's grid lands on
# the supply pins inside an obstruction. The top's copy takes each pin out of the obstruction on its
# layer. A signal pin also gets a clearance on each side and a notch out through the south edge, which
# leaves room for the pin's own wire only. Every signal pin must stand on the south edge.

lassign $argv view_lef top_lef

# The obstruction counts as wide metal, which needs 0.072 um on M5 and the plain spacing on M3. The
# clearances stay below what a second wire beside the pin would need.
set clearances {M3 0.04 M5 0.08}

set channel [open $view_lef]
set lines [split [read $channel] \n]
close $channel

# HOLES

# Rectangles to take out of the obstructions, by layer.
set holes {}
set pin {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set use SIGNAL
  } elseif {$pin eq {}} {
    continue
  } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin {}
  } elseif {[regexp {^\s+USE (\w+)} $line -> use]} {
    continue
  } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
    continue
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
    if {$use in {POWER GROUND}} {
      dict lappend holes $layer [list $x1 $y1 $x2 $y2]
      continue
    }
    if {$y1 > 0.001} {
      error "pin $pin on $layer is not on the south edge"
    }
    if {![dict exists $clearances $layer]} {
      error "pin $pin on $layer, which has no clearance"
    }
    set clearance [dict get $clearances $layer]
    dict lappend holes $layer [list [expr {$x1 - $clearance}] -1.0 [expr {$x2 + $clearance}] \
      [expr {$y2 + $clearance}]]
  }
}

# OBSTRUCTIONS

proc subtract {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend result $rect
      continue
    }
    if {$hy2 < $y2} {
      lappend result [list $x1 $hy2 $x2 $y2]
    }
    if {$hy1 > $y1} {
      lappend result [list $x1 $y1 $x2 $hy1]
    }
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$hx1 > $x1} {
      lappend result [list $x1 $low $hx1 $high]
    }
    if {$hx2 < $x2} {
      lappend result [list $hx2 $low $x2 $high]
    }
  }
  return $result
}

set output {}
set in_obs 0
set layer {}
set pieces 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
  } elseif {$in_obs && [dict exists $holes $layer] &&
            [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> indent x1 y1 x2 y2]} {
    set rects [list [list $x1 $y1 $x2 $y2]]
    foreach hole [dict get $holes $layer] {
      set rects [subtract $rects $hole]
    }
    foreach rect $rects {
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
    }
    incr pieces [llength $rects]
    continue
  }
  lappend output $line
}
if {$pieces == 0} {
  error "no obstruction on the pin layers of $view_lef"
}

set channel [open $top_lef w]
puts -nonewline $channel [join $output \n]
close $channel
dict for {layer rects} $holes {
  puts "$layer: [llength $rects] pin shapes taken out"
}
puts "wrote $top_lef, obstructions on the pin layers in $pieces pieces"
