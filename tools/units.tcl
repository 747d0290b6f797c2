lassign $argv top out_dir sdc boxes units
set sources [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
source [file dirname [info script]]/libraries.tcl

# DESIGN
set read_options {}
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units are kept only for this count. Keeping every module instead built repeated modules once for all
# their places, which left the lookup tables unfolded and grew the engine by a fifth.
set_keep_hierarchy -as_named $units

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc
set_clock_latency 0 [all_clocks]
synthesize

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
