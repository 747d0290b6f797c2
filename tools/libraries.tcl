# LVT at the slow corner. The register files come last, since the first file sets the units (ps and fF).
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views [file normalize build/views]
read_liberty $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit_lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit_lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $views/fakeregfile_64x64.lib
read_liberty $views/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which is later swapped for SDFH.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L SDF* *x1p*_ASAP7* *xp*_ASAP7*}
