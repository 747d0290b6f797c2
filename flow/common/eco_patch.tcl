# FUNCTIONAL ECO ON SPARE CELLS

# The patch (eco_registers, eco_gates, eco_moves) is derived from the netlists by scripts/eco_patch.py.
# Here it is mapped onto the spares of one cluster, and every net whose pins change is routed again.

# WIRING LAYERS

# Routing levels a net's wiring reaches, vias counted at both of their metals.
proc wire_levels {net} {
  set wire [$net getWire]
  set levels {}
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set levels [[$decoder getLayer] getRoutingLevel] 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set levels [[$via getBottomLayer] getRoutingLevel] 1
      dict set levels [[$via getTopLayer] getRoutingLevel] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set levels [[$via getBottomLayer] getRoutingLevel] 1
      dict set levels [[$via getTopLayer] getRoutingLevel] 1
    }
  }
  return [lsort -integer [dict keys $levels]]
}

proc wired_from {net level} {
  foreach used [wire_levels $net] {
    if {$used >= $level} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# CLUSTERS

proc cluster_cells {cluster} {
  return [insts_matching [list [format "spare_c%02d_*" $cluster]]]
}

proc cluster_centre {cluster} {
  return [centroid [lmap inst [cluster_cells $cluster] {inst_centre $inst}]]
}

# The clusters are numbered in the order of the focus units, so a unit's own cluster is found by its place
# in that list.
proc focus_cluster {focus_units unit} {
  set index [lsearch -exact [dict keys $focus_units] $unit]
  if {$index < 0} {
    error "$unit is not a focus unit of the spares"
  }
  return $index
}

# Clusters by distance of their centre from a point, nearest first: {cluster distance}.
proc clusters_near {point} {
  set ranked {}
  foreach inst [insts_matching {spare_c*_tie0}] {
    regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
    set cluster [scan $cluster %d]
    lappend ranked [list $cluster [distance $point [cluster_centre $cluster]]]
  }
  return [lsort -real -index 1 $ranked]
}

# A spare is free while every output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind nearest to a point, from the first of the clusters that has one; it leaves its
# tie nets and loses dont_touch.
proc take_spare {clusters kind point ties_name} {
  upvar $ties_name ties
  foreach cluster $clusters {
    set inst [free_spare $cluster $kind $point]
    if {$inst ne {}} {
      break
    }
  }
  if {$inst eq {}} {
    error "no free spare of kind $kind in clusters $clusters"
  }
  if {$cluster ne [lindex $clusters 0]} {
    puts [format "kind %s: cluster spare_c%02d has none free, so spare_c%02d" $kind [lindex $clusters 0] $cluster]
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      dict set ties [$net getName] 1
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  return $inst
}

proc free_spare {cluster kind point} {
  set best {}
  foreach inst [insts_matching [list [format "spare_c%02d_%s*" $cluster $kind]]] {
    if {![regexp "^spare_c\[0-9\]+_${kind}\[0-9\]+\$" [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    set gap [distance $point [inst_centre $inst]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  return [lindex $best 0]
}

# NETS OF THE PATCH

# The patch names instances as the netlist does; the database keeps the escapes of their brackets.
proc patch_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

# A patch net is either a net of the released layout or a new one with the eco_ prefix.
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "net $name is neither in the layout nor new"
  }
  return [odb::dbNet_create $block $name]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Places the patch nets refer to: the centres of the cells already on them.
proc net_centre {net} {
  set centres {}
  foreach iterm [$net getITerms] {
    lappend centres [inst_centre [$iterm getInst]]
  }
  if {[llength $centres] == 0} {
    return {}
  }
  return [centroid $centres]
}

proc gate_point {pins fallback} {
  set centres {}
  foreach {pin name} $pins {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      set centre [net_centre $net]
      if {$centre ne {}} {
        lappend centres $centre
      }
    }
  }
  if {[llength $centres] == 0} {
    return $fallback
  }
  return [centroid $centres]
}

# SCAN AND CLOCK OF THE NEW REGISTER

# Nets with wiring from the given level up are passed over, so that those layers keep every shape.
proc nearest_leaf {inst_pin point clock_root_name level} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst] || [is_spare $inst] || [$inst findITerm $inst_pin] eq "NULL"} {
      continue
    }
    if {[clock_root $inst] ne $clock_root_name} {
      continue
    }
    set net [[$inst findITerm $inst_pin] getNet]
    if {$net eq "NULL" || [wired_from $net $level]} {
      continue
    }
    set gap [distance $point [inst_centre $inst]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq {}} {
    error "no $inst_pin net of $clock_root_name below routing level $level"
  }
  return $best
}

# Chain links of one clock: a flop whose scan input hangs on the output of the flop before it. The link
# chosen adds the least wire, links on nets the patch touches anyway counting first.
proc chain_link {point clock_root_name level touched} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    if {[clock_root $inst] ne $clock_root_name} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [wired_from $net $level]} {
      continue
    }
    set previous {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]] && [$iterm getMTerm] ne "NULL"
          && [[$iterm getMTerm] getName] eq "QN"} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq {} || [clock_root $previous] ne $clock_root_name} {
      continue
    }
    set from [inst_centre $previous]
    set to [inst_centre $inst]
    set detour [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}]
    set rank [expr {([lsearch -exact $touched [$net getName]] >= 0 ? 0 : 1000) + $detour}]
    if {$best eq {} || $rank < [lindex $best 3]} {
      set best [list $previous $inst $net $rank $detour]
    }
  }
  if {$best eq {}} {
    error "no scan chain link of $clock_root_name below routing level $level"
  }
  return $best
}

# ROUTING

# Nets whose pins changed lose their wires and are routed again between the given layers.
proc route_patch_nets {nets bottom_layer top_layer time_limit drc_report {options {}}} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $time_limit -verbose 1 {*}$options
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $file
  }
  return $markers
}

proc unrouted_nets {nets} {
  set open {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  return $open
}
