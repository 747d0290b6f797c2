# SCAN CHAIN ORDER BEHIND THE CLOCK TREE

# Each chain keeps its flops and its ports and is walked again one leaf of the tree at a time, nearest
# flop first. The next leaf is the nearest one, where a picosecond of skew against hold counts as
# skew_weight microns. That skew is the capture leaf's late arrival less the launch leaf's early
# arrival, less the pessimism removed at their common point in the tree, so leaves behind different
# clock gates are kept apart even where their mean arrivals agree.
proc reorder_scan_chains {in_port out_port last_patterns scenes {order walk} {skew_weight 5.0}} {
  set block [ord::get_db_block]
  set chains {}
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] || $base ne $in_port} {
      continue
    }
    set chain [trace_scan_chain $block $index $in_port $out_port]
    if {[llength [dict get $chain flops]] > 0} {
      dict set chains $index $chain
      incr chained [llength [dict get $chain flops]]
    }
  }
  # Spare flops stand off the chains.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  if {$chained != $scan_flops} {
    error "scan chains hold $chained flops of $scan_flops"
  }

  set sums {length crossings_before crossings_after late_before late_after skew_before skew_after hpwl_before
    hpwl_after hop_before hop_after buffers}
  set totals [dict create]
  foreach key $sums {
    dict set totals $key 0
  }
  set credits {}
  foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set flops [dict get $chain flops]

    # Leaves and their arrivals
    set clock [clock_root [lindex $flops 0]]
    set leaves {}
    foreach inst $flops {
      if {[clock_root $inst] ne $clock} {
        error "scan chain $index mixes $clock with [clock_root $inst] at [$inst getName]"
      }
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf [leaf_clock $inst $clock $scenes credits]
      }
    }
    set before [scan_chain_figures $flops $leaves]

    set new_flops [order_scan_chain $flops $leaves [dict get $chain in_net] $order $skew_weight]
    set new_flops [end_on_allowed_flop $new_flops $last_patterns $index]

    # Restitch
    set previous [dict get $chain in_net]
    foreach inst $new_flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_buffer [dict get $chain out_buffer]
    if {$out_buffer ne ""} {
      [$out_buffer findITerm A] disconnect
      [$out_buffer findITerm A] connect $previous
    } else {
      set out_bterm [$block findBTerm "$out_port\[$index\]"]
      $out_bterm disconnect
      $out_bterm connect $previous
    }
    set removed [remove_idle_buffers [lsort -unique [dict get $chain buffers]]]

    # Check against the old chain
    set traced [dict get [trace_scan_chain $block $index $in_port $out_port] flops]
    if {[llength $traced] != [llength $flops]} {
      error "scan chain $index: [llength $flops] flops before, [llength $traced] after"
    }
    if {[lsort $traced] ne [lsort $flops]} {
      error "scan chain $index holds other flops than before"
    }
    if {[matches_any [lindex $traced end] $last_patterns]} {
      error "scan chain $index ends on [[lindex $traced end] getName]"
    }
    set after [scan_chain_figures $traced $leaves]

    set figures [dict create length [llength $traced] buffers $removed]
    foreach key {crossings late skew hpwl hop} {
      dict set figures ${key}_before [dict get $before $key]
      dict set figures ${key}_after [dict get $after $key]
    }
    puts "scan chain $index ($clock): [llength $flops] flops on [dict size $leaves] leaves,\
      [scan_figures_text $figures]"
    foreach key $sums {
      dict set totals $key [expr {[dict get $totals $key] + [dict get $figures $key]}]
    }
  }
  puts "scan chains in $order order: [dict size $chains] chains, [scan_figures_text $totals]"
  return $totals
}

proc scan_figures_text {figures} {
  dict with figures {
    return [format "%d flops after, leaf crossings %d -> %d, to a later leaf %d -> %d, skew against hold\
      %.0f -> %.0f ps, SI nets %.0f -> %.0f um, flop to flop %.0f -> %.0f um, %d buffers removed" $length \
      $crossings_before $crossings_after $late_before $late_after $skew_before $skew_after $hpwl_before \
      $hpwl_after $hop_before $hop_after $buffers]
  }
}

# Early and late clock arrival at a pin.
proc clock_bounds {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# A leaf's mean arrival at the first scene, its early and late arrival at each scene, and the
# pessimism that each point of the tree above it removes, per scene, leaf first.
proc leaf_clock {inst clock scenes credits_name} {
  upvar $credits_name credits
  set early {}
  set late {}
  foreach scene $scenes {
    set bounds [clock_bounds "[$inst getName]/CLK" $clock $scene]
    if {$bounds eq {}} {
      error "no $clock arrival at [$inst getName]/CLK in $scene"
    }
    lappend early [lindex $bounds 0]
    lappend late [lindex $bounds 1]
  }
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![dict exists $credits $net]} {
      set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      set credit {}
      foreach scene $scenes {
        set bounds [clock_bounds $pin $clock $scene]
        lappend credit [expr {$bounds eq {} ? 0.0 : [lindex $bounds 1] - [lindex $bounds 0]}]
      }
      dict set credits $net $credit
    }
    dict set path $net [dict get $credits $net]
    set next "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return [dict create arrival [expr {([lindex $early 0] + [lindex $late 0]) / 2.0}] early $early late $late \
    path $path]
}

# Skew against hold from the launch leaf to the capture leaf, the worst over the scenes.
proc crossing_skew {leaves launch capture} {
  set launch_path [dict get $leaves $launch path]
  set credit {}
  dict for {net values} [dict get $leaves $capture path] {
    if {[dict exists $launch_path $net]} {
      set credit $values
      break
    }
  }
  set skew ""
  foreach early [dict get $leaves $launch early] late [dict get $leaves $capture late] \
      removed [expr {$credit eq {} ? [lrepeat [llength [dict get $leaves $launch early]] 0.0] : $credit}] {
    set value [expr {$late - $early - $removed}]
    if {$skew eq "" || $value > $skew} {
      set skew $value
    }
  }
  return $skew
}

# Follows a chain from its input port through the SI pins and QN outputs to its output port. The
# buffer that drives the output port stays with the port; other buffers on the way are returned.
proc trace_scan_chain {block index in_port out_port} {
  set out_name "$out_port\[$index\]"
  set in_net [[$block findBTerm "$in_port\[$index\]"] getNet]
  set chain [dict create in_net $in_net flops {} buffers {} out_buffer ""]
  if {$in_net eq "NULL" || [llength [scan_loads $in_net $out_name]] == 0} {
    return $chain
  }
  set out_net [[$block findBTerm $out_name] getNet]
  set seen {}
  set net $in_net
  while {1} {
    set loads [scan_loads $net $out_name]
    if {[llength $loads] != 1} {
      error "scan chain $index: [llength $loads] chain loads on net [$net getName]"
    }
    lassign [lindex $loads 0] kind object path
    if {$kind eq "port"} {
      if {[llength $path] > 0 && [[[lindex $path end] findITerm Y] getNet] eq $out_net} {
        dict set chain out_buffer [lindex $path end]
        set path [lrange $path 0 end-1]
      }
      dict lappend chain buffers {*}$path
      break
    }
    if {[dict exists $seen $object]} {
      error "scan chain $index comes back to [$object getName]"
    }
    dict set seen $object 1
    dict lappend chain flops $object
    dict lappend chain buffers {*}$path
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan chain $index: [$object getName]/QN is not connected"
    }
  }
  return $chain
}

# The SI pins and the output port behind a net, each with the buffers on its way.
proc scan_loads {net out_name} {
  set found {}
  set queue [list [list $net {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net path
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        lappend found [list port $bterm $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $path]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [concat $path [list $inst]]]
        }
      }
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

# Leaf crossings, those to a later leaf, their skew against hold, the SI nets' wire and the
# flop-to-flop distance of a chain.
proc scan_chain_figures {flops leaves} {
  set crossings 0
  set late 0
  set skew 0.0
  set hpwl 0
  set hop 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    incr hpwl [net_hpwl [[$inst findITerm SI] getNet]]
    if {$previous ne ""} {
      set previous_leaf [[$previous findITerm CLK] getNet]
      if {$leaf ne $previous_leaf} {
        incr crossings
        if {[dict get $leaves $leaf arrival] > [dict get $leaves $previous_leaf arrival]} {
          incr late
        }
        set skew [expr {$skew + max(0.0, [crossing_skew $leaves $previous_leaf $leaf])}]
      }
      lassign [inst_center $previous] x0 y0
      lassign [inst_center $inst] x1 y1
      incr hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  return [dict create crossings $crossings late $late skew $skew hpwl [microns $hpwl] hop [microns $hop]]
}

# Orders a chain's flops leaf by leaf, each leaf walked nearest first from where the chain stands.
# The leaves follow one another by the old chain (appearance), by falling mean arrival (arrival), or
# by distance and skew against hold (walk).
proc order_scan_chain {flops leaves in_net order skew_weight} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set here [inst_center [lindex $flops 0]]
  foreach bterm [$in_net getBTerms] {
    set box [$bterm getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set weight [expr {$skew_weight * [dbu 1.0]}]
  switch $order {
    appearance {
      set leaf_order [dict keys $groups]
    }
    arrival {
      set leaf_order {}
      foreach leaf [dict keys $groups] {
        lappend leaf_order [list $leaf [dict get $leaves $leaf arrival]]
      }
      set leaf_order [lmap entry [lsort -real -decreasing -index 1 $leaf_order] {lindex $entry 0}]
    }
    walk {
      set leaf_order {}
    }
    default {
      error "unknown scan chain order $order"
    }
  }

  # The input port launches at about the leaves' mean arrival, as the chain inputs are timed.
  set sums {}
  dict for {leaf values} $leaves {
    set row [lmap early [dict get $values early] late [dict get $values late] {expr {($early + $late) / 2.0}}]
    set sums [expr {$sums eq {} ? $row : [lmap sum $sums value $row {expr {$sum + $value}}]}]
  }
  set mean [lmap sum $sums {expr {$sum / [dict size $leaves]}}]
  dict set leaves port [dict create arrival 0.0 early $mean late $mean path {}]

  set result {}
  set leaf port
  while {[dict size $groups] > 0} {
    if {$order eq "walk"} {
      set previous_leaf $leaf
      set leaf ""
      lassign $here x0 y0
      dict for {candidate members} $groups {
        set charge [expr {$weight * max(0.0, [crossing_skew $leaves $previous_leaf $candidate])}]
        foreach inst $members {
          lassign [inst_center $inst] x1 y1
          set cost [expr {abs($x1 - $x0) + abs($y1 - $y0) + $charge}]
          if {$leaf eq "" || $cost < $best_cost} {
            set leaf $candidate
            set best_cost $cost
          }
        }
      }
    } else {
      set leaf [lindex $leaf_order 0]
      set leaf_order [lrange $leaf_order 1 end]
    }
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    while {[llength $members] > 0} {
      lassign $here x0 y0
      set nearest 0
      set nearest_distance ""
      set i 0
      foreach inst $members {
        lassign [inst_center $inst] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
        incr i
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend result $inst
      set here [inst_center $inst]
    }
  }
  return $result
}

# A chain must not end on a synchronizer's first stage: the last other flop is moved to the end.
proc end_on_allowed_flop {flops patterns index} {
  for {set j [expr {[llength $flops] - 1}]} {$j >= 0} {incr j -1} {
    if {![matches_any [lindex $flops $j] $patterns]} {
      break
    }
  }
  if {$j < 0} {
    error "scan chain $index holds only flops it may not end on"
  }
  set moved [lindex $flops $j]
  return [concat [lreplace $flops $j $j] [list $moved]]
}

# Buffers left driving nothing are removed with their nets, back along the way.
proc remove_idle_buffers {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  return $removed
}
