lassign $argv top out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# The register file enters as its simulation model, so only the kit's cells are read.
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit_lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit_lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# DESIGN
# The 128x64 model holds 8,192 bits, twice the default memory limit.
set_memory_limit 8192
read_rtl -top $top {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# BUILD
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/net.v
