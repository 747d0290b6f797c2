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

# The supply enters only at the bumps, 50 um apart in both directions, whose columns alternate VDD and
# VSS from 25 um in at the west edge. Each bump feeds the M9 strap under it at three points along its
# 16 um footprint. The straps stand 4 um west of the bump centres and end at the last M8 strap of their
# net, so the points lie on their centre lines and within their ends.
# Each engine counts with the power of its own sign-off run, which includes its register files.
[power]
sources.VDD = [
    ["M9", 21.0, 17.0], ["M9", 21.0, 25.0], ["M9", 21.0, 33.0],
    ["M9", 21.0, 67.0], ["M9", 21.0, 75.0], ["M9", 21.0, 83.0],
    ["M9", 21.0, 117.0], ["M9", 21.0, 125.0], ["M9", 21.0, 133.0],
    ["M9", 21.0, 167.0], ["M9", 21.0, 175.0], ["M9", 21.0, 183.0],
    ["M9", 21.0, 217.0], ["M9", 21.0, 225.0], ["M9", 21.0, 233.0],
    ["M9", 21.0, 267.0], ["M9", 21.0, 275.0], ["M9", 21.0, 277.8],
    ["M9", 121.0, 17.0], ["M9", 121.0, 25.0], ["M9", 121.0, 33.0],
    ["M9", 121.0, 67.0], ["M9", 121.0, 75.0], ["M9", 121.0, 83.0],
    ["M9", 121.0, 117.0], ["M9", 121.0, 125.0], ["M9", 121.0, 133.0],
    ["M9", 121.0, 167.0], ["M9", 121.0, 175.0], ["M9", 121.0, 183.0],
    ["M9", 121.0, 217.0], ["M9", 121.0, 225.0], ["M9", 121.0, 233.0],
    ["M9", 121.0, 267.0], ["M9", 121.0, 275.0], ["M9", 121.0, 277.8],
    ["M9", 221.0, 17.0], ["M9", 221.0, 25.0], ["M9", 221.0, 33.0],
    ["M9", 221.0, 67.0], ["M9", 221.0, 75.0], ["M9", 221.0, 83.0],
    ["M9", 221.0, 117.0], ["M9", 221.0, 125.0], ["M9", 221.0, 133.0],
    ["M9", 221.0, 167.0], ["M9", 221.0, 175.0], ["M9", 221.0, 183.0],
    ["M9", 221.0, 217.0], ["M9", 221.0, 225.0], ["M9", 221.0, 233.0],
    ["M9", 221.0, 267.0], ["M9", 221.0, 275.0], ["M9", 221.0, 277.8],
    ["M9", 321.0, 17.0], ["M9", 321.0, 25.0], ["M9", 321.0, 33.0],
    ["M9", 321.0, 67.0], ["M9", 321.0, 75.0], ["M9", 321.0, 83.0],
    ["M9", 321.0, 117.0], ["M9", 321.0, 125.0], ["M9", 321.0, 133.0],
    ["M9", 321.0, 167.0], ["M9", 321.0, 175.0], ["M9", 321.0, 183.0],
    ["M9", 321.0, 217.0], ["M9", 321.0, 225.0], ["M9", 321.0, 233.0],
    ["M9", 321.0, 267.0], ["M9", 321.0, 275.0], ["M9", 321.0, 277.8],
    ["M9", 421.0, 17.0], ["M9", 421.0, 25.0], ["M9", 421.0, 33.0],
    ["M9", 421.0, 67.0], ["M9", 421.0, 75.0], ["M9", 421.0, 83.0],
    ["M9", 421.0, 117.0], ["M9", 421.0, 125.0], ["M9", 421.0, 133.0],
    ["M9", 421.0, 167.0], ["M9", 421.0, 175.0], ["M9", 421.0, 183.0],
    ["M9", 421.0, 217.0], ["M9", 421.0, 225.0], ["M9", 421.0, 233.0],
    ["M9", 421.0, 267.0], ["M9", 421.0, 275.0], ["M9", 421.0, 277.8],
    ["M9", 521.0, 17.0], ["M9", 521.0, 25.0], ["M9", 521.0, 33.0],
    ["M9", 521.0, 67.0], ["M9", 521.0, 75.0], ["M9", 521.0, 83.0],
    ["M9", 521.0, 117.0], ["M9", 521.0, 125.0], ["M9", 521.0, 133.0],
    ["M9", 521.0, 167.0], ["M9", 521.0, 175.0], ["M9", 521.0, 183.0],
    ["M9", 521.0, 217.0], ["M9", 521.0, 225.0], ["M9", 521.0, 233.0],
    ["M9", 521.0, 267.0], ["M9", 521.0, 275.0], ["M9", 521.0, 277.8],
]
sources.VSS = [
    ["M9", 71.0, 17.0], ["M9", 71.0, 25.0], ["M9", 71.0, 33.0],
    ["M9", 71.0, 67.0], ["M9", 71.0, 75.0], ["M9", 71.0, 83.0],
    ["M9", 71.0, 117.0], ["M9", 71.0, 125.0], ["M9", 71.0, 133.0],
    ["M9", 71.0, 167.0], ["M9", 71.0, 175.0], ["M9", 71.0, 183.0],
    ["M9", 71.0, 217.0], ["M9", 71.0, 225.0], ["M9", 71.0, 233.0],
    ["M9", 71.0, 267.0], ["M9", 71.0, 272.8],
    ["M9", 171.0, 17.0], ["M9", 171.0, 25.0], ["M9", 171.0, 33.0],
    ["M9", 171.0, 67.0], ["M9", 171.0, 75.0], ["M9", 171.0, 83.0],
    ["M9", 171.0, 117.0], ["M9", 171.0, 125.0], ["M9", 171.0, 133.0],
    ["M9", 171.0, 167.0], ["M9", 171.0, 175.0], ["M9", 171.0, 183.0],
    ["M9", 171.0, 217.0], ["M9", 171.0, 225.0], ["M9", 171.0, 233.0],
    ["M9", 171.0, 267.0], ["M9", 171.0, 272.8],
    ["M9", 271.0, 17.0], ["M9", 271.0, 25.0], ["M9", 271.0, 33.0],
    ["M9", 271.0, 67.0], ["M9", 271.0, 75.0], ["M9", 271.0, 83.0],
    ["M9", 271.0, 117.0], ["M9", 271.0, 125.0], ["M9", 271.0, 133.0],
    ["M9", 271.0, 167.0], ["M9", 271.0, 175.0], ["M9", 271.0, 183.0],
    ["M9", 271.0, 217.0], ["M9", 271.0, 225.0], ["M9", 271.0, 233.0],
    ["M9", 271.0, 267.0], ["M9", 271.0, 272.8],
    ["M9", 371.0, 17.0], ["M9", 371.0, 25.0], ["M9", 371.0, 33.0],
    ["M9", 371.0, 67.0], ["M9", 371.0, 75.0], ["M9", 371.0, 83.0],
    ["M9", 371.0, 117.0], ["M9", 371.0, 125.0], ["M9", 371.0, 133.0],
    ["M9", 371.0, 167.0], ["M9", 371.0, 175.0], ["M9", 371.0, 183.0],
    ["M9", 371.0, 217.0], ["M9", 371.0, 225.0], ["M9", 371.0, 233.0],
    ["M9", 371.0, 267.0], ["M9", 371.0, 272.8],
    ["M9", 471.0, 17.0], ["M9", 471.0, 25.0], ["M9", 471.0, 33.0],
    ["M9", 471.0, 67.0], ["M9", 471.0, 75.0], ["M9", 471.0, 83.0],
    ["M9", 471.0, 117.0], ["M9", 471.0, 125.0], ["M9", 471.0, 133.0],
    ["M9", 471.0, 167.0], ["M9", 471.0, 175.0], ["M9", 471.0, 183.0],
    ["M9", 471.0, 217.0], ["M9", 471.0, 225.0], ["M9", 471.0, 233.0],
    ["M9", 471.0, 267.0], ["M9", 471.0, 272.8],
]

# The top is laid out on its own copy of the engine's abstract, with the pins taken out of the
# obstructions.
[[macro]]
name = "ldpc_engine"
lef = "build/pd/top/ldpc_engine.lef"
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

# CLOCK-DOMAIN CROSSINGS
# Register accesses and configuration copies cross as toggle handshakes (doc/plan.rst, Clocks, resets
# and test): the request and the acknowledge pass through sync_2ff, and the data stay held until the
# handshake has come back.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.access_ack", "u_cdc.access_req", "u_cdc.snapshot_ack", "u_cdc.snapshot_req", "u_reset.cfg_rst_n", "u_reset.core_rst_n"]
reason = "toggle request and acknowledge of the register access and of the configuration copy, and each domain's synchronized reset passed into the other domain, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_sync.first"]
reason = "reset pin, asserted asynchronously and released through the synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset.u_cfg_sync.first"]
reason = "reset pin, asserted asynchronously and released through the synchronizer of clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_wdata", "u_cdc.held_index", "u_cdc.held_write", "u_cdc.snapshot"]
reason = "written in clk_cfg with the request's toggle and held until the acknowledge returns; clk_core takes them only on a change of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_data", "u_cdc.response_error"]
reason = "written in clk_core with the acknowledge's toggle and held until the next request; the register port takes them only once the synchronized acknowledge equals its request"
