include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

# The released layout; a trial is judged in its own folder with -D layout=FOLDER.
[vars]
layout = "build/pd/engine"

[files]
synth = "build/synth/ldpc_engine/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Engine port budgets: every port is registered on both sides, and the top's spine wires take the larger share
# of the cycle (doc/plan.rst, engine port budgets). The column inputs carry the engine's hold budget of 55 ps
# (doc/integration.rst, Hold budget), which flat timing across both levels proves.
[[timing.port]]
name = ["ld_*", "ctl_*"]
modes = ["func"]
input_ns = [0.055, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["st_*", "dr_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ld_*", "ctl_*"]
modes = ["shift"]
input_ns = [0.055, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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
