lassign $argv top out_dir sdc boxes
set sources [lrange $argv 4 end]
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

# Every register of the RTL keeps its name and polarity, so the check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, not from the clock pin, so the clocks
# are taken to reach every register at once. Otherwise outputs would lose the estimated tree depth.
set_clock_latency 0 [all_clocks]

# BUILD
# No clock gate is inferred here, since an inferred gate has its test enable tied low and its bank would stop
# shifting. The RTL gates its banks through cg_icg, which carries the scan enable.
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/worst_endpoints.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
write_register_record -flat $out_dir/registers.tsv

# NETLIST
write_netlist -flat $out_dir/synth.v
