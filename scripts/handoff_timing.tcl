source [file dirname [info script]]/handoff_design.tcl

# TIMING OF ONE MODE AND CORNER
# The handed-off constraints, then the checks that sign-off times beside setup and hold, and the
# parasitics read again, since the loads of the constraints are timed wrongly until then.
set sdc $level_dir/$level.$mode.$corner.sdc
if {![file readable $sdc]} {
  puts "FAIL handoff: missing $sdc"
  exit 1
}
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
set label $level/$mode/$corner

# ANNOTATION

# Drivers without a load need no parasitics. Every other driver does.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "FAIL handoff:annotation/$label report_parasitic_annotation not understood"
  exit 1
}
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
      break
    }
  }
}
if {[llength $bare] || $partial} {
  puts "FAIL handoff:annotation/$label [llength $bare] loaded drivers without parasitics, $partial in part: [lrange $bare 0 4]"
  exit 1
}
puts "PASS handoff:annotation/$label every loaded driver annotated"

# SLACK

# The figures are written in ns, as the sign-off report has them.
set figures {}
foreach {side check} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 6]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} {
    puts "FAIL handoff:$check/$label no slack in '[string trim $text]'"
    exit 1
  }
  puts [format "FIGURE %s_slack_%s_%s_ns %.6f" $check $mode $corner [expr {$worst / 1000.0}]]
  report_checks -path_delay $side -format full_clock_expanded -digits 3
}
