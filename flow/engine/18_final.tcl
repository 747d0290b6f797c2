source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 17_fill
set dir [build_dir engine]
set report_dir $dir/reports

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
