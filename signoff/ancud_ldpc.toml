include = "signoff/ancud_ldpc.limits.toml"
design = "designs/ancud_ldpc.json"

[files]
synth = "build/synth/ancud_ldpc/synth.v"
def = "build/pd/top/final.def"
gds = "build/pd/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ancud_ldpc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ancud_ldpc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The register files count at the specification's figures at this level too, since their views carry no power groups.
[power]
macro_mw = { fakeregfile_64x64 = 0.8, fakeregfile_128x64 = 1.1 }

[[macro]]
name = "ldpc_engine"
lef = "build/pd/engine/ldpc_engine.lef"
gds = "build/pd/engine/final.gds"
lib = { slow = "build/pd/engine/ldpc_engine_slow.lib", typical = "build/pd/engine/ldpc_engine_typical.lib", fast = "build/pd/engine/ldpc_engine_fast.lib" }
report = "build/signoff/ldpc_engine/report.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by location after the first global placement"
