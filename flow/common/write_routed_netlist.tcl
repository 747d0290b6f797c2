source [file dirname [info script]]/stage.tcl

# ROUTED NETLISTS
# Both netlists of a level come from its routed DEF, which is what sign-off reads: one without supply
# pins and one with them. Cells without a signal pin (fill and taps) are left out of both.
set level $::env(NETLIST_LEVEL)
set out $::env(NETLIST_OUT)
set extra_lefs {}
if {$level eq "top"} {
  source $flow_dir/top/settings.tcl
  set extra_lefs [list $engine_lef]
} elseif {$level ne "engine"} {
  error "unknown level $level"
}
read_lefs $extra_lefs
read_def [build_dir $level]/final.def

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "left out: [join [lsort $physical] {, }]"

file mkdir [file dirname $out]
write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v
