source [file dirname [info script]]/stage.tcl

# NETLIST OF A STAGE
# Taps carry no function, so the netlist for the equivalence check leaves them out.
set level $::env(NETLIST_LEVEL)
set stage $::env(NETLIST_STAGE)
read_db [build_dir $level]/$stage.odb
write_verilog -remove_cells [list $tap_master] [build_dir $level]/$stage.v
