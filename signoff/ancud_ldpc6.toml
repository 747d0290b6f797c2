include = ["signoff/ancud_ldpc6.limits.toml", "signoff/top_modes.toml"]
design = "designs/ancud_ldpc6.json"

# The six-engine derivative of release 1.4: release 1.3's function at ENGINES = 6 (make derivative-sources),
# laid out by the top's flow with six engines in three columns (make route-derivative). It takes the
# engine only from the engine's hand-off views in build/handoff/ldpc_engine.
[vars]
layout = "build/pd6/top"
handoff = "build/handoff/ldpc_engine"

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

# The supply enters only at the bumps: 50 um apart in both directions, rows from 25 um in and columns
# centred on the die (from 34.5 um in), VDD and VSS alternating along rows and columns, 24 of each.
# Each bump feeds the two M9 straps of its net under it at its centre and at the ends of its 16 um
# footprint. The points are those that flow/top/4_grid.tcl writes to build/pd6/top/bumps.toml.
# Each engine counts with the power of its own sign-off run, which includes its register files.
[power]
sources.VDD = [
    ["M9", 28.5, 17.0], ["M9", 28.5, 25.0], ["M9", 28.5, 33.0], ["M9", 28.5, 117.0], ["M9", 28.5, 125.0], ["M9", 28.5, 133.0], ["M9", 28.5, 217.0], ["M9", 28.5, 225.0], ["M9", 28.5, 233.0],
    ["M9", 36.5, 17.0], ["M9", 36.5, 25.0], ["M9", 36.5, 33.0], ["M9", 36.5, 117.0], ["M9", 36.5, 125.0], ["M9", 36.5, 133.0], ["M9", 36.5, 217.0], ["M9", 36.5, 225.0], ["M9", 36.5, 233.0],
    ["M9", 78.5, 67.0], ["M9", 78.5, 75.0], ["M9", 78.5, 83.0], ["M9", 78.5, 167.0], ["M9", 78.5, 175.0], ["M9", 78.5, 183.0], ["M9", 78.5, 267.0], ["M9", 78.5, 275.0], ["M9", 78.5, 277.8],
    ["M9", 86.5, 67.0], ["M9", 86.5, 75.0], ["M9", 86.5, 83.0], ["M9", 86.5, 167.0], ["M9", 86.5, 175.0], ["M9", 86.5, 183.0], ["M9", 86.5, 267.0], ["M9", 86.5, 275.0], ["M9", 86.5, 277.8],
    ["M9", 128.5, 17.0], ["M9", 128.5, 25.0], ["M9", 128.5, 33.0], ["M9", 128.5, 117.0], ["M9", 128.5, 125.0], ["M9", 128.5, 133.0], ["M9", 128.5, 217.0], ["M9", 128.5, 225.0], ["M9", 128.5, 233.0],
    ["M9", 136.5, 17.0], ["M9", 136.5, 25.0], ["M9", 136.5, 33.0], ["M9", 136.5, 117.0], ["M9", 136.5, 125.0], ["M9", 136.5, 133.0], ["M9", 136.5, 217.0], ["M9", 136.5, 225.0], ["M9", 136.5, 233.0],
    ["M9", 178.5, 67.0], ["M9", 178.5, 75.0], ["M9", 178.5, 83.0], ["M9", 178.5, 167.0], ["M9", 178.5, 175.0], ["M9", 178.5, 183.0], ["M9", 178.5, 267.0], ["M9", 178.5, 275.0], ["M9", 178.5, 277.8],
    ["M9", 186.5, 67.0], ["M9", 186.5, 75.0], ["M9", 186.5, 83.0], ["M9", 186.5, 167.0], ["M9", 186.5, 175.0], ["M9", 186.5, 183.0], ["M9", 186.5, 267.0], ["M9", 186.5, 275.0], ["M9", 186.5, 277.8],
    ["M9", 228.5, 17.0], ["M9", 228.5, 25.0], ["M9", 228.5, 33.0], ["M9", 228.5, 117.0], ["M9", 228.5, 125.0], ["M9", 228.5, 133.0], ["M9", 228.5, 217.0], ["M9", 228.5, 225.0], ["M9", 228.5, 233.0],
    ["M9", 236.5, 17.0], ["M9", 236.5, 25.0], ["M9", 236.5, 33.0], ["M9", 236.5, 117.0], ["M9", 236.5, 125.0], ["M9", 236.5, 133.0], ["M9", 236.5, 217.0], ["M9", 236.5, 225.0], ["M9", 236.5, 233.0],
    ["M9", 278.5, 67.0], ["M9", 278.5, 75.0], ["M9", 278.5, 83.0], ["M9", 278.5, 167.0], ["M9", 278.5, 175.0], ["M9", 278.5, 183.0], ["M9", 278.5, 267.0], ["M9", 278.5, 275.0], ["M9", 278.5, 277.8],
    ["M9", 286.5, 67.0], ["M9", 286.5, 75.0], ["M9", 286.5, 83.0], ["M9", 286.5, 167.0], ["M9", 286.5, 175.0], ["M9", 286.5, 183.0], ["M9", 286.5, 267.0], ["M9", 286.5, 275.0], ["M9", 286.5, 277.8],
    ["M9", 328.5, 17.0], ["M9", 328.5, 25.0], ["M9", 328.5, 33.0], ["M9", 328.5, 117.0], ["M9", 328.5, 125.0], ["M9", 328.5, 133.0], ["M9", 328.5, 217.0], ["M9", 328.5, 225.0], ["M9", 328.5, 233.0],
    ["M9", 336.5, 17.0], ["M9", 336.5, 25.0], ["M9", 336.5, 33.0], ["M9", 336.5, 117.0], ["M9", 336.5, 125.0], ["M9", 336.5, 133.0], ["M9", 336.5, 217.0], ["M9", 336.5, 225.0], ["M9", 336.5, 233.0],
    ["M9", 378.5, 67.0], ["M9", 378.5, 75.0], ["M9", 378.5, 83.0], ["M9", 378.5, 167.0], ["M9", 378.5, 175.0], ["M9", 378.5, 183.0], ["M9", 378.5, 267.0], ["M9", 378.5, 275.0], ["M9", 378.5, 277.8],
    ["M9", 386.5, 67.0], ["M9", 386.5, 75.0], ["M9", 386.5, 83.0], ["M9", 386.5, 167.0], ["M9", 386.5, 175.0], ["M9", 386.5, 183.0], ["M9", 386.5, 267.0], ["M9", 386.5, 275.0], ["M9", 386.5, 277.8],
]
sources.VSS = [
    ["M9", 32.5, 67.0], ["M9", 32.5, 75.0], ["M9", 32.5, 83.0], ["M9", 32.5, 167.0], ["M9", 32.5, 175.0], ["M9", 32.5, 183.0], ["M9", 32.5, 267.0], ["M9", 32.5, 272.8],
    ["M9", 40.5, 67.0], ["M9", 40.5, 75.0], ["M9", 40.5, 83.0], ["M9", 40.5, 167.0], ["M9", 40.5, 175.0], ["M9", 40.5, 183.0], ["M9", 40.5, 267.0], ["M9", 40.5, 272.8],
    ["M9", 82.5, 17.0], ["M9", 82.5, 25.0], ["M9", 82.5, 33.0], ["M9", 82.5, 117.0], ["M9", 82.5, 125.0], ["M9", 82.5, 133.0], ["M9", 82.5, 217.0], ["M9", 82.5, 225.0], ["M9", 82.5, 233.0],
    ["M9", 90.5, 17.0], ["M9", 90.5, 25.0], ["M9", 90.5, 33.0], ["M9", 90.5, 117.0], ["M9", 90.5, 125.0], ["M9", 90.5, 133.0], ["M9", 90.5, 217.0], ["M9", 90.5, 225.0], ["M9", 90.5, 233.0],
    ["M9", 132.5, 67.0], ["M9", 132.5, 75.0], ["M9", 132.5, 83.0], ["M9", 132.5, 167.0], ["M9", 132.5, 175.0], ["M9", 132.5, 183.0], ["M9", 132.5, 267.0], ["M9", 132.5, 272.8],
    ["M9", 140.5, 67.0], ["M9", 140.5, 75.0], ["M9", 140.5, 83.0], ["M9", 140.5, 167.0], ["M9", 140.5, 175.0], ["M9", 140.5, 183.0], ["M9", 140.5, 267.0], ["M9", 140.5, 272.8],
    ["M9", 182.5, 17.0], ["M9", 182.5, 25.0], ["M9", 182.5, 33.0], ["M9", 182.5, 117.0], ["M9", 182.5, 125.0], ["M9", 182.5, 133.0], ["M9", 182.5, 217.0], ["M9", 182.5, 225.0], ["M9", 182.5, 233.0],
    ["M9", 190.5, 17.0], ["M9", 190.5, 25.0], ["M9", 190.5, 33.0], ["M9", 190.5, 117.0], ["M9", 190.5, 125.0], ["M9", 190.5, 133.0], ["M9", 190.5, 217.0], ["M9", 190.5, 225.0], ["M9", 190.5, 233.0],
    ["M9", 232.5, 67.0], ["M9", 232.5, 75.0], ["M9", 232.5, 83.0], ["M9", 232.5, 167.0], ["M9", 232.5, 175.0], ["M9", 232.5, 183.0], ["M9", 232.5, 267.0], ["M9", 232.5, 272.8],
    ["M9", 240.5, 67.0], ["M9", 240.5, 75.0], ["M9", 240.5, 83.0], ["M9", 240.5, 167.0], ["M9", 240.5, 175.0], ["M9", 240.5, 183.0], ["M9", 240.5, 267.0], ["M9", 240.5, 272.8],
    ["M9", 282.5, 17.0], ["M9", 282.5, 25.0], ["M9", 282.5, 33.0], ["M9", 282.5, 117.0], ["M9", 282.5, 125.0], ["M9", 282.5, 133.0], ["M9", 282.5, 217.0], ["M9", 282.5, 225.0], ["M9", 282.5, 233.0],
    ["M9", 290.5, 17.0], ["M9", 290.5, 25.0], ["M9", 290.5, 33.0], ["M9", 290.5, 117.0], ["M9", 290.5, 125.0], ["M9", 290.5, 133.0], ["M9", 290.5, 217.0], ["M9", 290.5, 225.0], ["M9", 290.5, 233.0],
    ["M9", 332.5, 67.0], ["M9", 332.5, 75.0], ["M9", 332.5, 83.0], ["M9", 332.5, 167.0], ["M9", 332.5, 175.0], ["M9", 332.5, 183.0], ["M9", 332.5, 267.0], ["M9", 332.5, 272.8],
    ["M9", 340.5, 67.0], ["M9", 340.5, 75.0], ["M9", 340.5, 83.0], ["M9", 340.5, 167.0], ["M9", 340.5, 175.0], ["M9", 340.5, 183.0], ["M9", 340.5, 267.0], ["M9", 340.5, 272.8],
    ["M9", 382.5, 17.0], ["M9", 382.5, 25.0], ["M9", 382.5, 33.0], ["M9", 382.5, 117.0], ["M9", 382.5, 125.0], ["M9", 382.5, 133.0], ["M9", 382.5, 217.0], ["M9", 382.5, 225.0], ["M9", 382.5, 233.0],
    ["M9", 390.5, 17.0], ["M9", 390.5, 25.0], ["M9", 390.5, 33.0], ["M9", 390.5, 117.0], ["M9", 390.5, 125.0], ["M9", 390.5, 133.0], ["M9", 390.5, 217.0], ["M9", 390.5, 225.0], ["M9", 390.5, 233.0],
]

[[macro]]
name = "ldpc_engine"
lef = "$layout/ldpc_engine.lef"
gds = "$handoff/ldpc_engine.gds"
lib = { slow = "$handoff/ldpc_engine_SS.lib", typical = "$handoff/ldpc_engine_TT.lib", fast = "$handoff/ldpc_engine_FF.lib" }
report = "$handoff/ldpc_engine.report.json"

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
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]", "scan_in[37]", "scan_in[38]", "scan_in[39]"]
reason = "no register has a field above bit 19 (doc/interface.rst, Register map); chains 24 to 31 belong to engines 6 and 7, which the derivative does not have, and chains 37 to 39 are spare ports of the test interface, which the top's own flops do not need at six engines"

[[allow]]
what = "constant_output"
names = ["scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]", "scan_out[37]", "scan_out[38]", "scan_out[39]"]
reason = "chains 24 to 31 (engines 6 and 7) and the spare chains 37 to 39 are tied low at six engines"
