source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clocks.tcl
source $flow_dir/common/eco_patch.tcl

# The timing of 19_timing.tcl, one mode and one corner a session, on the ECO's layout or, for the figures
# before the change, on the released one (ECO_TIMING_LEVEL top). The engines' clock stays that of the
# released top, whose engines the ECO leaves alone.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set mode $::env(SIGNOFF_MODE)
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set level top_eco
if {[info exists ::env(ECO_TIMING_LEVEL)]} {
  set level $::env(ECO_TIMING_LEVEL)
}
set dir [build_dir $level]
set eco_dir [build_dir top_eco]
read_db $dir/final.odb
read_corner_libs [list $corner]
read_liberty -corner $corner $engine_models($corner)
source [build_dir top]/engine_clock_$corner.tcl
read_spef $dir/final.spef
set report_dir $eco_dir/reports
file mkdir $report_dir

# FINAL TIMING

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "mode $mode, corner $corner, layout $dir"
report_clock_skew -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay min_max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/22_${level}_${mode}_$corner.rpt

# TOUCHED PATHS

# Worst slack of the paths to a pin, from a pin if one is given; "-" where no path is timed.
proc touched_slack {delay to {from {}}} {
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$from ne {}} {
    lappend options -from $from
  }
  set paths [find_timing_paths {*}$options -to $to]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

source $eco_dir/patch/patch.tcl
set file [open $eco_dir/eco_registers.txt]
set registers [split [string trim [read $file]] "\n"]
close $file
proc inst_pin {name pin} {
  return [get_pins "[[patch_inst $name] getName]/$pin"]
}

# The register that drives the cut, to each changed register; the new register's inputs and its way into
# the changed registers; the scan input of the flop after it in its chain.
set block [ord::get_db_block]
set cut_net [$block findNet [lindex $eco_moves 0 2]]
set cut_source {}
foreach iterm [$cut_net getITerms] {
  if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
    set cut_source [[$iterm getInst] getName]
  }
}
set checks {}
foreach name $eco_changed {
  if {$cut_source ne {}} {
    lappend checks "$cut_source -> $name" [inst_pin $name D] [inst_pin $cut_source CLK]
  }
}
foreach register $registers {
  lassign $register flop name previous next
  foreach changed $eco_changed {
    lappend checks "$flop ($name) -> $changed" [inst_pin $changed D] [inst_pin $flop CLK]
  }
  lappend checks "$flop ($name) D" [inst_pin $flop D] {}
  lappend checks "$flop ($name) SI from $previous" [inst_pin $flop SI] {}
  lappend checks "$next SI" [inst_pin $next SI] {}
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
foreach {label to from} $checks {
  puts [format "touched %-5s %-5s %-4s %8s ps  %s" $mode $check $corner [touched_slack $delay $to $from] $label]
}
