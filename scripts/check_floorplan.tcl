# Holds a placed level and its flow settings to the floorplan and scan targets. Run by openroad:
#   CHECK_LEVEL=engine|top [CHECK_DEF=file.def] [CHECK_PARTS=parts] [CHECK_STAGE=placed|routed] \
#     openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_SETTINGS names a file sourced after the level's settings. Exits 1 when a check fails or cannot
# be made.

set repo [file normalize [file dirname [info script]]/..]
source $repo/flow/common/stage.tcl
source $repo/flow/common/query.tcl
source $repo/flow/common/scan.tcl
source $repo/scripts/spare_use.tcl

set level $::env(CHECK_LEVEL)
if {$level ni {engine top}} {
  puts "FAIL setup: unknown level $level"
  exit 1
}
source $repo/flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set def_file [build_dir $level]/9_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {$level eq "top"} {
  read_lefs [list $engine_lef]
} else {
  read_lefs
}
read_def $def_file
set block [ord::get_db_block]

# The top's settings are those of one design (TOP_DESIGN), and its windows hold only for that design.
if {$level eq "top" && [$block getName] ne $design} {
  puts "FAIL setup: $def_file holds [$block getName], the settings are those of $design"
  exit 1
}
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set verdicts 0

# Parts to check: layers, scan and floorplan, or single floorplan checks (utilization of the engine,
# aspect and channels of the top). A routed DEF (CHECK_STAGE=routed) has its utilization reported
# without the placed bound.
set parts {layers scan floorplan}
if {[info exists ::env(CHECK_PARTS)]} {
  set parts $::env(CHECK_PARTS)
}
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
foreach part $parts {
  if {$part ni {layers scan floorplan utilization aspect channels} || $stage ni {placed routed}} {
    puts "FAIL setup: unknown part $part or stage $stage"
    exit 1
  }
}

proc wanted {part} {
  global parts
  return [expr {$part in $parts || ($part in {utilization aspect channels} && "floorplan" in $parts)}]
}

# The top's floorplan settings, read apart so that they do not replace the engine's.
proc top_settings {names} {
  global repo_dir
  set child [interp create]
  $child eval [list set repo_dir $repo_dir]
  $child eval {proc build_dir {level} {return $::repo_dir/build/pd/$level}}
  $child eval [list source $repo_dir/flow/top/settings.tcl]
  set values [lmap name $names {$child eval [list set $name]}]
  interp delete $child
  return $values
}

proc verdict {name ok detail} {
  global failures verdicts
  incr verdicts
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc matches_name {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc blocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Cell area with its centre in a rectangle, over the rectangle less the blocks in it.
proc density {lx ly ux uy} {
  set cells 0.0
  set blocked 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[[$inst getMaster] isBlock]} {
      set w [expr {min($x2, $ux) - max($x1, $lx)}]
      set h [expr {min($y2, $uy) - max($y1, $ly)}]
      if {$w > 0 && $h > 0} {
        set blocked [expr {$blocked + $w * $h}]
      }
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set cells [expr {$cells + ($x2 - $x1) * ($y2 - $y1)}]
    }
  }
  set free [expr {($ux - $lx) * ($uy - $ly) - $blocked}]
  return [expr {$free > 0 ? $cells / $free : 1.0}]
}

proc routing_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# The next link of a chain behind a net, searched through the buffer trees that repair puts on it: a
# scan flop's SI first, else an output port, else a block's input pin.
proc chain_link {net} {
  set queue [list $net]
  set seen {}
  set port ""
  set block_pin ""
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$master isBlock] && $block_pin eq ""} {
        set block_pin "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && $port eq ""} {
        set port [$bterm getName]
      }
    }
  }
  return [list end [expr {$port ne "" ? $port : $block_pin}]]
}

# Follows a chain from a net and returns its flops and the port or block pin at its end.
proc trace_chain {net} {
  set flops {}
  while {[llength $flops] < 100000} {
    lassign [chain_link $net] kind item
    if {$kind eq "end"} {
      return [list $flops $item]
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
  }
  return [list $flops ""]
}

# ROUTING LAYERS

if {[wanted layers]} {
  set limit [expr {$level eq "engine" ? "M6" : "M7"}]
  set top_signal [lindex [split $signal_layers -] end]
  verdict layers:settings [expr {[routing_level $top_signal] <= [routing_level $limit]}] \
    "signals routed up to $top_signal, limit $limit"
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [routing_level $limit]} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  verdict layers:pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $limit [lrange $high_pins 0 4]"
  set supply_top [expr {$level eq "engine" ? "M6" : "M9"}]
  set high_supply 0
  set high_signal 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set routing [[$box getTechLayer] getRoutingLevel]
        if {$supply && $routing > [routing_level $supply_top]} {
          incr high_supply
        }
        if {!$supply && $routing > [routing_level $limit]} {
          incr high_signal
        }
      }
    }
  }
  verdict layers:supply [expr {$high_supply == 0 && $high_signal == 0}] \
    "$high_supply supply shapes above $supply_top, $high_signal signal shapes above $limit"

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  verdict layers:supply_pins [expr {$floating == 0}] "$floating supply pins on no net"
}

# SCAN

proc check_chain_set {indices expected_flops} {
  global block scan_in_port scan_out_port scan_last_exclude_patterns
  set on_chains 0
  set lengths {}
  set problems {}
  foreach index $indices {
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL"} {
      lappend problems "no port $scan_in_port\[$index\]"
      continue
    }
    lassign [trace_chain [$bterm getNet]] flops end
    if {$end ne "$scan_out_port\[$index\]"} {
      lappend problems "chain $index ends at '$end'"
    }
    if {[llength $flops] > 0} {
      if {[matches_any [lindex $flops end] $scan_last_exclude_patterns]} {
        lappend problems "chain $index ends on [[lindex $flops end] getName]"
      }
      set clocks {}
      foreach inst $flops {
        dict set clocks [clock_root $inst] 1
      }
      if {[dict size $clocks] != 1} {
        lappend problems "chain $index on clocks [dict keys $clocks]"
      }
    }
    incr on_chains [llength $flops]
    lappend lengths [llength $flops]
  }
  return [list $on_chains $lengths $problems]
}

if {[wanted scan]} {
  # Free spare flops are tied off and stay off the chains, so they are counted apart. A used one is a
  # functional flop and belongs on a chain.
  set scan_flops 0
  set spare_flops 0
  set used_spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[is_free_spare $inst]} {
        incr spare_flops
      } else {
        incr scan_flops
        incr used_spare_flops [is_spare_name $inst]
      }
    }
  }
  set plain_flops 0
  foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && ![matches_any $inst $scan_exclude_patterns]} {
      incr plain_flops
    }
  }
  verdict scan:swap [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops ($used_spare_flops used spares among them), $plain_flops plain flops left outside the exclusions, $spare_flops free spare flops aside"

  if {$level eq "engine"} {
    set indices {}
    for {set i 0} {$i < $scan_chains} {incr i} {
      lappend indices $i
    }
    lassign [check_chain_set $indices $scan_flops] on_chains lengths problems
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict scan:chains [expr {[llength $problems] == 0 && $on_chains == $scan_flops}] \
      "[llength $lengths] chains, $on_chains of $scan_flops flops [join $problems {; }]"
    verdict scan:balance [expr {$spread <= 2}] "lengths [join $lengths {, }]"
    verdict scan:length [expr {[tcl::mathfunc::max {*}$lengths] <= $scan_max_chain}] \
      "longest chain [tcl::mathfunc::max {*}$lengths] flops, limit $scan_max_chain"
  } else {
    # Each clock takes as many of the own chain ports as chains of the target length need; the ports left
    # over carry no flop.
    set used {}
    set tied {}
    foreach index $scan_own_chains {
      set bterm [$block findBTerm "$scan_in_port\[$index\]"]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      if {$net ne "NULL" && [lindex [chain_link $net] 0] eq "flop"} {
        lappend used $index
      } else {
        lappend tied $index
      }
    }
    lassign [check_chain_set $used $scan_flops] on_chains lengths problems
    foreach index $tied {
      set net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
      foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend problems "unused chain $index ends on a flop"
        }
      }
    }
    verdict scan:chains [expr {[llength $problems] == 0 && $on_chains == $scan_flops}] \
      "[llength $used] own chains, $on_chains of $scan_flops flops, ports [join $tied {, }] tied off [join $problems {; }]"
    set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    verdict scan:length [expr {$longest > 0 && $longest <= $scan_max_chain}] \
      "longest chain $longest flops, limit $scan_max_chain"
    set needed 0
    set plan {}
    # The clock trace of scan_domains stops with an error at a tie cell, so the free spares' tied clock
    # pins are kept out of it.
    set domains {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![is_free_spare $inst]} {
        dict lappend domains [clock_root $inst] $inst
      }
    }
    dict for {clock insts} $domains {
      set share [expr {([llength $insts] + $scan_chain_target - 1) / $scan_chain_target}]
      incr needed $share
      lappend plan "$clock [llength $insts] flops on $share"
    }
    verdict scan:plan [expr {[llength $used] == $needed}] \
      "[llength $used] chains used, $needed needed for $scan_chain_target flops a chain ([join $plan {, }])"

    set engines [llength [insts_of_master $engine_master]]
    set problems {}
    for {set index 0} {$index < $engines} {incr index} {
      for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lassign [trace_chain [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]] flops end
        if {![string match "*/$scan_in_port\\\[[expr {$chain % 4}]\\\]" $end]} {
          lappend problems "$scan_in_port\[$chain\] reaches '$end'"
        }
      }
    }
    verdict scan:engines [expr {[llength $problems] == 0}] "$engines engines, chain inputs [join $problems {; }]"
  }
}

# FLOORPLAN

lassign [box_um $die] die_lx die_ly die_ux die_uy
lassign [box_um $core] core_lx core_ly core_ux core_uy

proc pin_edges {bterm} {
  global die_lx die_ly die_ux die_uy
  set edges {}
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x1 y1 x2 y2
    if {abs($y1 - $die_ly) < 1e-3} { lappend edges south }
    if {abs($y2 - $die_uy) < 1e-3} { lappend edges north }
    if {abs($x1 - $die_lx) < 1e-3} { lappend edges west }
    if {abs($x2 - $die_ux) < 1e-3} { lappend edges east }
    lappend edges [list $x1 $y1 $x2 $y2]
  }
  return $edges
}

if {$level eq "engine" && [wanted utilization]} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macros}]
  set utilization [expr {$free > 0 ? $cells / $free : 0.0}]
  set figures [format "cells %.0f um2 over %.0f um2 of core less %.0f um2 of macros" $cells $free $macros]
  if {$stage eq "routed"} {
    # Clock tree, repair and hold buffers add to the placed cells, and no bound applies after placement.
    verdict floorplan:utilization [expr {$cells > 0 && $free > 0}] \
      [format "%.1f%% after routing, %s" [expr {100 * $utilization}] $figures]
  } else {
    verdict floorplan:utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.1f%% against %.0f%% +- %.1f, %s" [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
        [expr {100 * $utilization_tolerance}] $figures]

    # The outline that the placed cells need at the target, by the floorplan stage's steps, and the
    # top's die that four columns of it give.
    lassign [top_settings {engine_columns channel_width spine_height}] columns channel spine
    set stack_height 0.0
    foreach stack $stacks {
      set height $macro_stack_gap
      foreach name [lrange $stack 1 end] {
        set height [expr {$height + [microns [[[array_macro $name] getMaster] getHeight]]}]
      }
      set stack_height [expr {max($stack_height, $height)}]
    }
    set needed [expr {$cells / $target_utilization + $macros}]
    set height [expr {(-$aspect_offset + sqrt($aspect_offset ** 2 + 4 * $needed)) / 2}]
    set height [snap_up [expr {max($height, $band_min_height + $stack_height + 1.0)}] $y_grid]
    set width [snap_up [expr {$needed / $height}] $x_grid]
    set top_width [expr {$columns * $width + ($columns - 1) * $channel}]
    set top_height [expr {2 * $height + $spine}]
    puts [format "INFO %-22s core %.0f um2 at %.0f%%, engine %.3f x %.3f um (now %.3f x %.3f), top die %.3f x %.3f um, %.3f:1" \
      floorplan:outline $needed [expr {100 * $target_utilization}] $width $height \
      [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $top_width $top_height [expr {$top_width / $top_height}]]
  }
}

if {$level eq "engine" && [wanted floorplan]} {
  set band_top $core_uy
  set spans {}
  foreach inst [blocks] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set band_top [expr {min($band_top, $y1)}]
    lappend spans [list $x1 $x2]
  }
  set band_height [expr {$band_top - $core_ly}]
  verdict floorplan:band [expr {$band_height >= $band_min_height - 1e-6}] \
    [format "band %.2f um, at least %.2f" $band_height $band_min_height]
  set regions [list band [list $core_lx $core_ly $core_ux $band_top]]
  set x $core_lx
  set channel 0
  foreach span [lsort -real -index 0 $spans] {
    if {[lindex $span 0] - $x > 1.0} {
      lappend regions channel$channel [list $x $band_top [lindex $span 0] $core_uy]
      incr channel
    }
    set x [expr {max($x, [lindex $span 1])}]
  }
  if {$core_ux - $x > 1.0} {
    lappend regions channel$channel [list $x $band_top $core_ux $core_uy]
  }
  set worst {}
  set dense {}
  foreach {name box} $regions {
    set value [density {*}$box]
    lappend worst [format "%s %.0f%%" $name [expr {100 * $value}]]
    if {$value > $region_density_limit} {
      lappend dense $name
    }
  }
  verdict floorplan:density [expr {[llength $dense] == 0}] "[join $worst {, }]; limit [expr {round(100 * $region_density_limit)}]%"

  set off_side {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {"south" ni [pin_edges $bterm]} {
      lappend off_side [$bterm getName]
    }
  }
  verdict floorplan:pins [expr {[llength $off_side] == 0}] "[llength $off_side] signal pins off the south edge [lrange $off_side 0 4]"

  set wrong {}
  foreach stack $stacks {
    set orientation [lindex $stack 0]
    foreach name [lrange $stack 1 end] {
      set inst [array_macro $name]
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set pin_x [expr {$orientation eq "MY" ? $x2 : $x1}]
      set facing [expr {$orientation eq "MY" ? $x2 + 2.0 : $x1 - 2.0}]
      set blocked [expr {$facing < $core_lx || $facing > $core_ux}]
      foreach other [blocks] {
        lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
        if {$other ne $inst && $facing > $ox1 && $facing < $ox2 && $y2 > $oy1 && $y1 < $oy2} {
          set blocked 1
        }
      }
      if {[$inst getOrient] ne $orientation || $blocked} {
        lappend wrong "$name [$inst getOrient]"
      }
    }
  }
  verdict floorplan:macros [expr {[llength $wrong] == 0}] "stacks as set, pins facing a channel [join $wrong {, }]"
}

if {$level eq "top" && [wanted aspect]} {
  set width [expr {$die_ux - $die_lx}]
  set height [expr {$die_uy - $die_ly}]
  set aspect [expr {$width / $height}]
  verdict floorplan:aspect [expr {$aspect >= [lindex $aspect_limits 0] && $aspect <= [lindex $aspect_limits 1]}] \
    [format "%.1f x %.1f um, %.3f:1, window %s to %s of %s" $width $height $aspect {*}$aspect_limits $design]
}

if {$level eq "top" && [wanted channels]} {
  # A free slot counts as filled when the east-end region covers it.
  set occupants {}
  foreach inst [blocks] {
    lappend occupants [box_um [$inst getBBox]]
  }
  set region_boxes {}
  foreach region [$block getRegions] {
    if {[$region getName] eq $east_region} {
      foreach box [$region getBoundaries] {
        lappend region_boxes [box_um $box]
      }
    }
  }
  set engines [llength [insts_of_master $engine_master]]
  set free [expr {[dict size $engine_slots] - $engines}]
  verdict floorplan:free_slots [expr {($free == 0) == ([llength $region_boxes] == 0)}] \
    "$free free slots, [llength $region_boxes] boxes of region $east_region"
  lappend occupants {*}$region_boxes

  set gaps {}
  set wide {}
  foreach row {north south} {
    set spans {}
    foreach box $occupants {
      lassign $box x1 y1 x2 y2
      if {($row eq "north") == ($y1 > ($die_ly + $die_uy) / 2)} {
        lappend spans [list $x1 $x2 $y1 $y2]
        set edge_gap [expr {$row eq "north" ? $die_uy - $y2 : $y1 - $die_ly}]
        lappend gaps $edge_gap
      }
    }
    set x $die_lx
    foreach span [lsort -real -index 0 $spans] {
      lappend gaps [expr {[lindex $span 0] - $x}]
      set x [lindex $span 1]
    }
    lappend gaps [expr {$die_ux - $x}]
  }
  foreach gap $gaps {
    if {$gap > $max_channel} {
      lappend wide [format %.2f $gap]
    }
  }
  verdict floorplan:channels [expr {[llength $wide] == 0}] \
    [format "widest gap %.2f um, limit %.1f %s" [tcl::mathfunc::max {*}$gaps] $max_channel $wide]
}

if {$level eq "top" && [wanted floorplan]} {
  set engines [llength [insts_of_master $engine_master]]
  set master [[ord::get_db] findMaster $engine_master]
  set engine_height [microns [$master getHeight]]
  set spine_low [expr {$die_ly + $engine_height}]
  set spine_high [expr {$spine_low + $spine_height}]
  # Four chain ports a slot come first. Those beyond the slots, as with fewer columns, are split between
  # north and south like the top's own.
  set first_own_chain [tcl::mathfunc::min {*}$scan_own_chains]
  set slot_chains [expr {$first_own_chain - 4 * [dict size $engine_slots]}]
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set edges [pin_edges $bterm]
    set box [lindex $edges end]
    set want ""
    if {[matches_name $name $west_pins]} {
      set want west
    } elseif {[matches_name $name $east_pins]} {
      set want east
    } elseif {[regexp "^(?:$scan_in_port|$scan_out_port)\\\[(\\d+)\\\]$" $name -> chain]} {
      if {$chain < 4 * [dict size $engine_slots]} {
        set want [lindex [dict get $engine_slots [expr {$chain / 4}]] 1]
      } elseif {$chain < $first_own_chain} {
        set want [expr {$chain - 4 * [dict size $engine_slots] < $slot_chains / 2 ? "north" : "south"}]
      } else {
        set want [expr {[lsearch $scan_own_chains $chain] < [llength $scan_own_chains] / 2 ? "north" : "south"}]
      }
    }
    set ok [expr {$want ne "" && $want in $edges}]
    if {$ok && $want in {west east}} {
      set ok [expr {[lindex $box 1] >= $spine_low && [lindex $box 3] <= $spine_high}]
    }
    if {!$ok} {
      lappend wrong "$name ($want)"
    }
  }
  verdict floorplan:pins [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

  set wrong {}
  for {set index 0} {$index < $engines} {incr index} {
    set slot [dict get $engine_slots $index]
    set inst [lindex [insts_matching [list [format $engine_pattern $index]]] 0]
    set want [expr {[lindex $slot 1] eq "north" ? "R0" : "MX"}]
    if {$inst eq "" || [$inst getOrient] ne $want} {
      lappend wrong "engine $index"
    }
  }
  verdict floorplan:macros [expr {[llength $wrong] == 0}] "north row R0, south row MX [join $wrong {, }]"

  # Engines 2c and 2c+1 share one load and drain stage, so they must stand one above the other.
  set wrong {}
  for {set index 0} {$index + 1 < $engines} {incr index 2} {
    set north [lindex [insts_matching [list [format $engine_pattern $index]]] 0]
    set south [lindex [insts_matching [list [format $engine_pattern [expr {$index + 1}]]]] 0]
    if {$north eq "" || $south eq ""} {
      lappend wrong "engines $index and [expr {$index + 1}] not found"
      continue
    }
    lassign [box_um [$north getBBox]] nx1 ny1
    lassign [box_um [$south getBBox]] sx1 sy1
    if {abs($nx1 - $sx1) > 1e-3 || $ny1 <= $sy1} {
      lappend wrong "engines $index and [expr {$index + 1}]"
    }
  }
  verdict floorplan:columns [expr {[llength $wrong] == 0}] "engine pairs north over south [join $wrong {, }]"

  # Every register that a west pin drives stands in the ingress region.
  set west_boxes {}
  foreach region [$block getRegions] {
    if {[$region getName] eq $west_region} {
      foreach box [$region getBoundaries] {
        lappend west_boxes [box_um $box]
      }
    }
  }
  set outside {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![matches_name [$bterm getName] $west_pins] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      incr count
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set inside 0
      foreach box $west_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 - 1e-3 && $x2 <= $bx2 + 1e-3 && $y1 >= $by1 - 1e-3 && $y2 <= $by2 + 1e-3} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside [format "%s at %.1f" [$inst getName] $x1]
      }
    }
  }
  verdict floorplan:ingress [expr {$count > 0 && [llength $west_boxes] > 0 && [llength $outside] == 0}] \
    "$count first registers of the west pins, [llength $outside] outside region $west_region [lrange $outside 0 2]"

  set value [density $die_lx $spine_low $die_ux $spine_high]
  verdict floorplan:density [expr {$value <= $region_density_limit}] \
    [format "spine %.0f%%, limit %.0f%%" [expr {100 * $value}] [expr {100 * $region_density_limit}]]
}

if {$verdicts == 0} {
  puts "FAIL setup: no check of parts '$parts' applies to the $level"
  incr failures
}
puts "[expr {$failures ? "FAILED" : "PASSED"}]: $level, $def_file"
exit [expr {$failures ? 1 : 0}]
