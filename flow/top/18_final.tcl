source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/top/settings.tcl

open_stage top 17_fill
set dir [build_dir top]

# FINAL VIEWS

# The database and the DEF are written before extraction, which drops the router's patches.
check_placement -verbose
write_db $dir/final.odb
write_def $dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $dir/final.v

# PARASITICS

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/final.spef
report_design_area
puts "cells [llength [[ord::get_db_block] getInsts]]"
