source [file dirname [info script]]/../flow/common/stage.tcl

# The engine's database written out again, so that the step can hold it against the DEF that sign-off
# read, and extracted again as the final stage does, against the SPEF that its views and clock table
# are timed with.
set out [file normalize $::env(HANDOFF_LAYOUT_OUT)]
file mkdir $out
read_db [build_dir engine]/final.odb
write_def $out/final.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
