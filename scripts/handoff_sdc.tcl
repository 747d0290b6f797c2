source [file dirname [info script]]/handoff_design.tcl

# CONSTRAINTS OF ONE MODE AND CORNER
# Port budgets count from the register nearest the mean clock arrival, which the constraints choose at
# each corner, so every corner gets a file of its own. Everything else in it is the same at every corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set constraints $repo_dir/constraints/$level.sdc
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  set constraints [file normalize $::env(HANDOFF_CONSTRAINTS)]
}
read_sdc $constraints
set_propagated_clock [all_clocks]

set sdc $level_dir/$level.$mode.$corner.sdc
write_sdc -digits 6 $sdc.body
set body [open $sdc.body]
set text [read $body]
close $body
file delete $sdc.body
set channel [open $sdc w]
puts $channel "# $level, mode $mode, corner $corner; times in ps, loads in fF"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
puts "wrote $sdc"
