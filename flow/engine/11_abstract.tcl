source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/engine/settings.tcl

open_stage engine 9_place

# The top is placed on this abstract until the routed block's views exist.
write_abstract_lef -bloat_occupied_layers [build_dir engine]/$design.lef

# TIMING MODEL

# One model serves both modes of the top, which sets its own test controls. It is written from the
# functional constraints with the test controls released and the chain outputs timed again, so that
# it holds the chain arcs as well as the functional ones.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
unset_path_exceptions -to [get_ports scan_out*]
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name $design [build_dir engine]/$design.lib
