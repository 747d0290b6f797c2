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
# VSS from 25 um in at the west edge. Each bump feeds the two M9 straps under it at its centre and at
# the ends of its 16 um footprint, each point within its strap. The points are those that
# flow/top/4_grid.tcl writes to build/pd/top/bumps.toml.
# Each engine counts with the power of its own sign-off run, which includes its register files.
[power]
sources.VDD = [
    ["M9", 22.2, 17.0], ["M9", 22.2, 25.0], ["M9", 22.2, 33.0], ["M9", 22.2, 67.0], ["M9", 22.2, 75.0], ["M9", 22.2, 83.0], ["M9", 22.2, 117.0], ["M9", 22.2, 125.0], ["M9", 22.2, 133.0], ["M9", 22.2, 167.0], ["M9", 22.2, 175.0], ["M9", 22.2, 183.0], ["M9", 22.2, 217.0], ["M9", 22.2, 225.0], ["M9", 22.2, 233.0], ["M9", 22.2, 267.0], ["M9", 22.2, 275.0], ["M9", 22.2, 277.8],
    ["M9", 27.8, 17.0], ["M9", 27.8, 25.0], ["M9", 27.8, 33.0], ["M9", 27.8, 67.0], ["M9", 27.8, 75.0], ["M9", 27.8, 83.0], ["M9", 27.8, 117.0], ["M9", 27.8, 125.0], ["M9", 27.8, 133.0], ["M9", 27.8, 167.0], ["M9", 27.8, 175.0], ["M9", 27.8, 183.0], ["M9", 27.8, 217.0], ["M9", 27.8, 225.0], ["M9", 27.8, 233.0], ["M9", 27.8, 267.0], ["M9", 27.8, 275.0], ["M9", 27.8, 277.8],
    ["M9", 122.2, 17.0], ["M9", 122.2, 25.0], ["M9", 122.2, 33.0], ["M9", 122.2, 67.0], ["M9", 122.2, 75.0], ["M9", 122.2, 83.0], ["M9", 122.2, 117.0], ["M9", 122.2, 125.0], ["M9", 122.2, 133.0], ["M9", 122.2, 167.0], ["M9", 122.2, 175.0], ["M9", 122.2, 183.0], ["M9", 122.2, 217.0], ["M9", 122.2, 225.0], ["M9", 122.2, 233.0], ["M9", 122.2, 267.0], ["M9", 122.2, 275.0], ["M9", 122.2, 277.8],
    ["M9", 127.8, 17.0], ["M9", 127.8, 25.0], ["M9", 127.8, 33.0], ["M9", 127.8, 67.0], ["M9", 127.8, 75.0], ["M9", 127.8, 83.0], ["M9", 127.8, 117.0], ["M9", 127.8, 125.0], ["M9", 127.8, 133.0], ["M9", 127.8, 167.0], ["M9", 127.8, 175.0], ["M9", 127.8, 183.0], ["M9", 127.8, 217.0], ["M9", 127.8, 225.0], ["M9", 127.8, 233.0], ["M9", 127.8, 267.0], ["M9", 127.8, 275.0], ["M9", 127.8, 277.8],
    ["M9", 222.2, 17.0], ["M9", 222.2, 25.0], ["M9", 222.2, 33.0], ["M9", 222.2, 67.0], ["M9", 222.2, 75.0], ["M9", 222.2, 83.0], ["M9", 222.2, 117.0], ["M9", 222.2, 125.0], ["M9", 222.2, 133.0], ["M9", 222.2, 167.0], ["M9", 222.2, 175.0], ["M9", 222.2, 183.0], ["M9", 222.2, 217.0], ["M9", 222.2, 225.0], ["M9", 222.2, 233.0], ["M9", 222.2, 267.0], ["M9", 222.2, 275.0], ["M9", 222.2, 277.8],
    ["M9", 227.8, 17.0], ["M9", 227.8, 25.0], ["M9", 227.8, 33.0], ["M9", 227.8, 67.0], ["M9", 227.8, 75.0], ["M9", 227.8, 83.0], ["M9", 227.8, 117.0], ["M9", 227.8, 125.0], ["M9", 227.8, 133.0], ["M9", 227.8, 167.0], ["M9", 227.8, 175.0], ["M9", 227.8, 183.0], ["M9", 227.8, 217.0], ["M9", 227.8, 225.0], ["M9", 227.8, 233.0], ["M9", 227.8, 267.0], ["M9", 227.8, 275.0], ["M9", 227.8, 277.8],
    ["M9", 322.2, 17.0], ["M9", 322.2, 25.0], ["M9", 322.2, 33.0], ["M9", 322.2, 67.0], ["M9", 322.2, 75.0], ["M9", 322.2, 83.0], ["M9", 322.2, 117.0], ["M9", 322.2, 125.0], ["M9", 322.2, 133.0], ["M9", 322.2, 167.0], ["M9", 322.2, 175.0], ["M9", 322.2, 183.0], ["M9", 322.2, 217.0], ["M9", 322.2, 225.0], ["M9", 322.2, 233.0], ["M9", 322.2, 267.0], ["M9", 322.2, 275.0], ["M9", 322.2, 277.8],
    ["M9", 327.8, 17.0], ["M9", 327.8, 25.0], ["M9", 327.8, 33.0], ["M9", 327.8, 67.0], ["M9", 327.8, 75.0], ["M9", 327.8, 83.0], ["M9", 327.8, 117.0], ["M9", 327.8, 125.0], ["M9", 327.8, 133.0], ["M9", 327.8, 167.0], ["M9", 327.8, 175.0], ["M9", 327.8, 183.0], ["M9", 327.8, 217.0], ["M9", 327.8, 225.0], ["M9", 327.8, 233.0], ["M9", 327.8, 267.0], ["M9", 327.8, 275.0], ["M9", 327.8, 277.8],
    ["M9", 422.2, 17.0], ["M9", 422.2, 25.0], ["M9", 422.2, 33.0], ["M9", 422.2, 67.0], ["M9", 422.2, 75.0], ["M9", 422.2, 83.0], ["M9", 422.2, 117.0], ["M9", 422.2, 125.0], ["M9", 422.2, 133.0], ["M9", 422.2, 167.0], ["M9", 422.2, 175.0], ["M9", 422.2, 183.0], ["M9", 422.2, 217.0], ["M9", 422.2, 225.0], ["M9", 422.2, 233.0], ["M9", 422.2, 267.0], ["M9", 422.2, 275.0], ["M9", 422.2, 277.8],
    ["M9", 427.8, 17.0], ["M9", 427.8, 25.0], ["M9", 427.8, 33.0], ["M9", 427.8, 67.0], ["M9", 427.8, 75.0], ["M9", 427.8, 83.0], ["M9", 427.8, 117.0], ["M9", 427.8, 125.0], ["M9", 427.8, 133.0], ["M9", 427.8, 167.0], ["M9", 427.8, 175.0], ["M9", 427.8, 183.0], ["M9", 427.8, 217.0], ["M9", 427.8, 225.0], ["M9", 427.8, 233.0], ["M9", 427.8, 267.0], ["M9", 427.8, 275.0], ["M9", 427.8, 277.8],
    ["M9", 522.2, 17.0], ["M9", 522.2, 25.0], ["M9", 522.2, 33.0], ["M9", 522.2, 67.0], ["M9", 522.2, 75.0], ["M9", 522.2, 83.0], ["M9", 522.2, 117.0], ["M9", 522.2, 125.0], ["M9", 522.2, 133.0], ["M9", 522.2, 167.0], ["M9", 522.2, 175.0], ["M9", 522.2, 183.0], ["M9", 522.2, 217.0], ["M9", 522.2, 225.0], ["M9", 522.2, 233.0], ["M9", 522.2, 267.0], ["M9", 522.2, 275.0], ["M9", 522.2, 277.8],
    ["M9", 527.8, 17.0], ["M9", 527.8, 25.0], ["M9", 527.8, 33.0], ["M9", 527.8, 67.0], ["M9", 527.8, 75.0], ["M9", 527.8, 83.0], ["M9", 527.8, 117.0], ["M9", 527.8, 125.0], ["M9", 527.8, 133.0], ["M9", 527.8, 167.0], ["M9", 527.8, 175.0], ["M9", 527.8, 183.0], ["M9", 527.8, 217.0], ["M9", 527.8, 225.0], ["M9", 527.8, 233.0], ["M9", 527.8, 267.0], ["M9", 527.8, 275.0], ["M9", 527.8, 277.8],
]
sources.VSS = [
    ["M9", 72.2, 17.0], ["M9", 72.2, 25.0], ["M9", 72.2, 33.0], ["M9", 72.2, 67.0], ["M9", 72.2, 75.0], ["M9", 72.2, 83.0], ["M9", 72.2, 117.0], ["M9", 72.2, 125.0], ["M9", 72.2, 133.0], ["M9", 72.2, 167.0], ["M9", 72.2, 175.0], ["M9", 72.2, 183.0], ["M9", 72.2, 217.0], ["M9", 72.2, 225.0], ["M9", 72.2, 233.0], ["M9", 72.2, 267.0], ["M9", 72.2, 272.8],
    ["M9", 77.8, 17.0], ["M9", 77.8, 25.0], ["M9", 77.8, 33.0], ["M9", 77.8, 67.0], ["M9", 77.8, 75.0], ["M9", 77.8, 83.0], ["M9", 77.8, 117.0], ["M9", 77.8, 125.0], ["M9", 77.8, 133.0], ["M9", 77.8, 167.0], ["M9", 77.8, 175.0], ["M9", 77.8, 183.0], ["M9", 77.8, 217.0], ["M9", 77.8, 225.0], ["M9", 77.8, 233.0], ["M9", 77.8, 267.0], ["M9", 77.8, 272.8],
    ["M9", 172.2, 17.0], ["M9", 172.2, 25.0], ["M9", 172.2, 33.0], ["M9", 172.2, 67.0], ["M9", 172.2, 75.0], ["M9", 172.2, 83.0], ["M9", 172.2, 117.0], ["M9", 172.2, 125.0], ["M9", 172.2, 133.0], ["M9", 172.2, 167.0], ["M9", 172.2, 175.0], ["M9", 172.2, 183.0], ["M9", 172.2, 217.0], ["M9", 172.2, 225.0], ["M9", 172.2, 233.0], ["M9", 172.2, 267.0], ["M9", 172.2, 272.8],
    ["M9", 177.8, 17.0], ["M9", 177.8, 25.0], ["M9", 177.8, 33.0], ["M9", 177.8, 67.0], ["M9", 177.8, 75.0], ["M9", 177.8, 83.0], ["M9", 177.8, 117.0], ["M9", 177.8, 125.0], ["M9", 177.8, 133.0], ["M9", 177.8, 167.0], ["M9", 177.8, 175.0], ["M9", 177.8, 183.0], ["M9", 177.8, 217.0], ["M9", 177.8, 225.0], ["M9", 177.8, 233.0], ["M9", 177.8, 267.0], ["M9", 177.8, 272.8],
    ["M9", 272.2, 17.0], ["M9", 272.2, 25.0], ["M9", 272.2, 33.0], ["M9", 272.2, 67.0], ["M9", 272.2, 75.0], ["M9", 272.2, 83.0], ["M9", 272.2, 117.0], ["M9", 272.2, 125.0], ["M9", 272.2, 133.0], ["M9", 272.2, 167.0], ["M9", 272.2, 175.0], ["M9", 272.2, 183.0], ["M9", 272.2, 217.0], ["M9", 272.2, 225.0], ["M9", 272.2, 233.0], ["M9", 272.2, 267.0], ["M9", 272.2, 272.8],
    ["M9", 277.8, 17.0], ["M9", 277.8, 25.0], ["M9", 277.8, 33.0], ["M9", 277.8, 67.0], ["M9", 277.8, 75.0], ["M9", 277.8, 83.0], ["M9", 277.8, 117.0], ["M9", 277.8, 125.0], ["M9", 277.8, 133.0], ["M9", 277.8, 167.0], ["M9", 277.8, 175.0], ["M9", 277.8, 183.0], ["M9", 277.8, 217.0], ["M9", 277.8, 225.0], ["M9", 277.8, 233.0], ["M9", 277.8, 267.0], ["M9", 277.8, 272.8],
    ["M9", 372.2, 17.0], ["M9", 372.2, 25.0], ["M9", 372.2, 33.0], ["M9", 372.2, 67.0], ["M9", 372.2, 75.0], ["M9", 372.2, 83.0], ["M9", 372.2, 117.0], ["M9", 372.2, 125.0], ["M9", 372.2, 133.0], ["M9", 372.2, 167.0], ["M9", 372.2, 175.0], ["M9", 372.2, 183.0], ["M9", 372.2, 217.0], ["M9", 372.2, 225.0], ["M9", 372.2, 233.0], ["M9", 372.2, 267.0], ["M9", 372.2, 272.8],
    ["M9", 377.8, 17.0], ["M9", 377.8, 25.0], ["M9", 377.8, 33.0], ["M9", 377.8, 67.0], ["M9", 377.8, 75.0], ["M9", 377.8, 83.0], ["M9", 377.8, 117.0], ["M9", 377.8, 125.0], ["M9", 377.8, 133.0], ["M9", 377.8, 167.0], ["M9", 377.8, 175.0], ["M9", 377.8, 183.0], ["M9", 377.8, 217.0], ["M9", 377.8, 225.0], ["M9", 377.8, 233.0], ["M9", 377.8, 267.0], ["M9", 377.8, 272.8],
    ["M9", 472.2, 17.0], ["M9", 472.2, 25.0], ["M9", 472.2, 33.0], ["M9", 472.2, 67.0], ["M9", 472.2, 75.0], ["M9", 472.2, 83.0], ["M9", 472.2, 117.0], ["M9", 472.2, 125.0], ["M9", 472.2, 133.0], ["M9", 472.2, 167.0], ["M9", 472.2, 175.0], ["M9", 472.2, 183.0], ["M9", 472.2, 217.0], ["M9", 472.2, 225.0], ["M9", 472.2, 233.0], ["M9", 472.2, 267.0], ["M9", 472.2, 272.8],
    ["M9", 477.8, 17.0], ["M9", 477.8, 25.0], ["M9", 477.8, 33.0], ["M9", 477.8, 67.0], ["M9", 477.8, 75.0], ["M9", 477.8, 83.0], ["M9", 477.8, 117.0], ["M9", 477.8, 125.0], ["M9", 477.8, 133.0], ["M9", 477.8, 167.0], ["M9", 477.8, 175.0], ["M9", 477.8, 183.0], ["M9", 477.8, 217.0], ["M9", 477.8, 225.0], ["M9", 477.8, 233.0], ["M9", 477.8, 267.0], ["M9", 477.8, 272.8],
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

# ALLOWED STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "scan_in[38]", "scan_in[39]"]
reason = "no register has a field above bit 19 (doc/interface.rst, Register map), and chains 38 and 39 are spare ports of the test interface with no flops at eight engines"

[[allow]]
what = "constant_output"
names = ["scan_out[38]", "scan_out[39]"]
reason = "chains 38 and 39 are spare ports of the test interface, tied low at eight engines"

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
