source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/spare_eco.tcl
source $flow_dir/common/eco_patch.tcl
source $flow_dir/top/settings.tcl

set base_dir [build_dir top]
set dir [build_dir top_eco]
read_db $base_dir/final.odb
source $dir/patch/patch.tcl
set block [ord::get_db_block]

# Layers from M5 up keep every shape, so the change is routed globally on M2 to M4, and no touched net
# may be wired on M5 already. The detailed router keeps the top's layer range, since with M4 as its top
# layer it finds no access to the pins on M6 and M7 and stops (DRT-0073); it follows the guides, and every
# net it routes is checked to stay under M5.
set held_level 5
set eco_layers M2-M4
set route_bottom_layer M2
set route_top_layer M7
set eco_unit budget
set eco_clock clk_core

# CLUSTER

# The unit's own cluster first, then the others by distance, for a kind that it has no more of.
set cluster [focus_cluster $spare_focus_units $eco_unit]
lassign [cluster_centre $cluster] unit_x unit_y
puts [format "cluster spare_c%02d of the %s unit, centre (%.1f, %.1f)" $cluster $eco_unit $unit_x $unit_y]
set clusters [list $cluster]
foreach near [clusters_near [list $unit_x $unit_y]] {
  if {[lindex $near 0] != $cluster} {
    lappend clusters [lindex $near 0]
  }
}

set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -start_incremental
set ties {}
set touched {}
set start [clock seconds]

# NEW REGISTERS

set registers {}
foreach register $eco_registers {
  lassign $register name master pins clock_from
  set reference [patch_inst $clock_from]
  set flop [take_spare $clusters flop [inst_centre $reference] ties]
  if {[[$flop getMaster] getName] ne $master} {
    error "[$flop getName] is a [[$flop getMaster] getName], the patch wants $master"
  }
  foreach {pin net_name} $pins {
    set net [patch_net $net_name]
    connect_pin $flop $pin $net
    lappend touched $net
  }
  set point [inst_centre $flop]

  # The clock comes from the leaf that clocks the reference register, if that leaf stays under M5.
  set clock_net [[$reference findITerm CLK] getNet]
  if {[wired_from $clock_net $held_level]} {
    lassign [nearest_leaf CLK $point $eco_clock $held_level] clock_net clock_gap
    puts [format "clock: the leaf of %s is wired on M5, so the nearest leaf under M5, %s, %.1f um" \
      $clock_from [$clock_net getName] $clock_gap]
  } else {
    puts "clock: [$clock_net getName], the leaf of $clock_from, wired under M5"
  }
  connect_pin $flop CLK $clock_net
  lappend touched $clock_net

  lassign [nearest_leaf SE $point $eco_clock $held_level] enable_net enable_gap
  puts [format "scan enable: %s, the nearest leaf under M5, %.1f um" [$enable_net getName] $enable_gap]
  connect_pin $flop SE $enable_net
  lappend touched $enable_net

  # The flop joins the chain between a flop and the one its output feeds.
  set touched_names [lmap net $touched {$net getName}]
  foreach gate $eco_gates {
    foreach {pin net_name} [lindex $gate 2] {
      lappend touched_names $net_name
    }
  }
  lassign [chain_link $point $eco_clock $held_level $touched_names] previous next link_net rank detour
  set output [patch_net [dict get $pins QN]]
  connect_pin $flop SI $link_net
  connect_pin $next SI $output
  lappend touched $link_net
  puts [format "scan chain: %s between %s and %s, on %s, %.1f um of detour" [$flop getName] [$previous getName] \
    [$next getName] [$link_net getName] $detour]
  lappend registers [list [$flop getName] $name [$previous getName] [$next getName]]
  puts "register $name is [$flop getName] ($master)"
}

# GATES

foreach gate $eco_gates {
  lassign $gate kind master pins
  set inst [take_spare $clusters $kind [gate_point $pins [list $unit_x $unit_y]] ties]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], the patch wants $master"
  }
  foreach {pin net_name} $pins {
    set net [patch_net $net_name]
    connect_pin $inst $pin $net
    lappend touched $net
  }
  puts "gate $kind [$inst getName]: $pins"
}

# MOVED PINS

foreach move $eco_moves {
  lassign $move inst_name pin from to
  set inst [patch_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $from} {
    error "$inst_name/$pin is on [[$iterm getNet] getName], not $from"
  }
  connect_pin $inst $pin [patch_net $to]
  lappend touched [$block findNet $from] [$block findNet $to]
  puts "moved $inst_name/$pin from $from to $to"
}

# The tie nets keep dont_touch for the spares still on them.
foreach tie [dict keys $ties] {
  set net [$block findNet $tie]
  $net setDoNotTouch 1
  lappend touched $net
}

set nets {}
foreach net $touched {
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
set levels_before {}
foreach net $nets {
  if {[wired_from $net $held_level]} {
    error "[$net getName] is wired on M5 or above, and routing it again would change those layers"
  }
  dict set levels_before [$net getName] [wire_levels $net]
}
puts "nets routed again ([llength $nets]): [join [lmap net $nets {$net getName}] {, }]"

# ROUTE

# The router's own means of keeping nets to their layers come from a hook file, if one is given.
set route_options {}
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
  set route_options [eco_route_setup [lmap net $nets {$net getName}] $eco_layers]
}
set markers [route_patch_nets $nets $route_bottom_layer $route_top_layer 1500 $dir/drc.rpt $route_options]
puts "router markers after the ECO: $markers"
set open [unrouted_nets $nets]
if {[llength $open]} {
  error "nets left without wires: [join $open {, }]"
}
set high {}
foreach net $nets {
  set guides [lsort -unique [lmap guide [$net getGuides] {[$guide getLayer] getName}]]
  puts [format "  %-28s levels %-12s -> %-12s guides %s" [$net getName] [join [dict get $levels_before [$net getName]] ,] \
    [join [wire_levels $net] ,] [join $guides ,]]
  if {[wired_from $net $held_level]} {
    lappend high [$net getName]
  }
}
if {[llength $high]} {
  error "routed on M5 or above: [join $high {, }]"
}
puts "ECO mapped and routed in [expr {[clock seconds] - $start}] s"

# VIEWS

set file [open $dir/eco_registers.txt w]
foreach register $registers {
  puts $file [join $register " "]
}
close $file
check_placement -verbose
write_db $dir/final.odb
write_def $dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/final.spef
puts "cells [llength [$block getInsts]]"
