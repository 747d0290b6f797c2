source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 3_taps
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# KEEP-OUTS FOR THE STRAPS

# Straps are kept out of the channels and off the band by temporary obstructions, which pdngen cuts its
# straps around; a strap that touches one is dropped whole. Each channel keeps one slot in its middle,
# because its rows end at the macros on both sides and have no other way to the grid.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set spans {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -integer -index 0 [lsort -unique $spans]]

set gaps {}
set x [$core xMin]
foreach span $spans {
  lassign $span span_lx span_ux
  if {$span_lx - $x > [dbu 1.0]} {
    lappend gaps [list $x $span_lx]
  }
  set x [expr {max($x, $span_ux)}]
}
if {[$core xMax] - $x > [dbu 1.0]} {
  lappend gaps [list $x [$core xMax]]
}

set keepouts {}
set edge [dbu $m5_pin_edge_margin]
set slot [dbu [expr {$m5_strap_pitch + $m5_strap_width + 0.1}]]
set m5 [$tech findLayer M5]
foreach gap $gaps {
  lassign $gap gap_lx gap_ux
  set middle [expr {($gap_lx + $gap_ux) / 2}]
  lappend keepouts [odb::dbObstruction_create $block $m5 \
    [expr {$gap_lx - $edge}] [$core yMin] [expr {$middle - $slot / 2}] [$core yMax]]
  lappend keepouts [odb::dbObstruction_create $block $m5 \
    [expr {$middle + $slot / 2}] [$core yMin] [expr {$gap_ux + $edge}] [$core yMax]]
}

set band_top [$core yMax]
foreach inst $macros {
  set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
}
# The band keeps M6 for the shifter's east-west wires, except for a few strap pairs across it. Fed only
# from its south edge and from the macro rows, the middle of the band dropped 1.23% on VSS.
set south_top [dbu [expr {$m6_south_offset + $m6_strap_pitch / 2 + $m6_strap_width + 0.2}]]
set band_keepout_top [expr {$band_top - [dbu 1.0]}]
set m6_slot [dbu [expr {$m6_strap_pitch + $m6_strap_width + 0.1}]]
set m6 [$tech findLayer M6]
set keepout_bottom $south_top
for {set pair 1} {$pair <= $band_m6_pairs} {incr pair} {
  set middle [expr {$south_top + ($band_keepout_top - $south_top) * $pair / ($band_m6_pairs + 1)}]
  lappend keepouts [odb::dbObstruction_create $block $m6 \
    [$core xMin] $keepout_bottom [$core xMax] [expr {$middle - $m6_slot / 2}]]
  set keepout_bottom [expr {$middle + $m6_slot / 2}]
}
lappend keepouts [odb::dbObstruction_create $block $m6 \
  [$core xMin] $keepout_bottom [$core xMax] $band_keepout_top]

# CORE GRID

set m5_spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}]
set m6_spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_spacing -pitch $m6_strap_pitch \
  -offset $m6_south_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID

# The register files' supply pins are M4 stripes across their width, reached from M5 straps over them.
set macro_masters {}
foreach inst $macros {
  lappend macro_masters [[$inst getMaster] getName]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_spacing -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 4 + $m5_pin_edge_margin}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

save_stage engine 4_grid
