include = ["signoff/ancud_ldpc6.limits.toml", "signoff/top_modes.toml"]
design = "designs/ancud_ldpc6.json"

# The six-engine derivative of release 1.4: release 1.3's function at ENGINES = 6 (make derivative-sources),
# laid out by the top's flow with six engines in three columns (make route-derivative). It takes the
# engine only from the engine's hand-off views in build/handoff/ldpc_engine.
[vars]
layout = "build/pd6/top"

[files]
synth = "build/synth/ancud_ldpc6/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Three-stream uplink: 3,920 data tones x 12 bits x 3 streams every 13.6 us, in 1,944-bit codewords.
[[goal]]
figure = "bench_r56_codewords_per_second"
min = 5.34e6

# Six released engines (135.648 x 120.420 um) in three columns of two, with the eight-engine top's
# 6.048 um channels and 40.5 um spine: 419.040 x 281.340 um.
[[goal]]
figure = "die_area_um2"
max = 117893

[[macro]]
name = "ldpc_engine"
lef = "$layout/ldpc_engine.lef"
gds = "build/handoff/ldpc_engine/ldpc_engine.gds"
lib = { slow = "build/handoff/ldpc_engine/ldpc_engine_SS.lib", typical = "build/handoff/ldpc_engine/ldpc_engine_TT.lib", fast = "build/handoff/ldpc_engine/ldpc_engine_FF.lib" }
report = "build/handoff/ldpc_engine/ldpc_engine.report.json"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# ALLOWED STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]", "scan_in[38]", "scan_in[39]"]
reason = "no register has a field above bit 19 (doc/interface.rst, Register map); chains 24 to 31 belong to engines 6 and 7, which the derivative does not have, and chains 38 and 39 are spare ports of the test interface"

[[allow]]
what = "constant_output"
names = ["scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]", "scan_out[38]", "scan_out[39]"]
reason = "chains 24 to 31 (engines 6 and 7) and the spare chains 38 and 39 are tied low at six engines"
