include = ["signoff/ancud_ldpc.limits.toml", "signoff/top_modes.toml", "signoff/ancud_ldpc_bumps.toml", "signoff/ancud_ldpc_common.toml"]
name = "ancud_ldpc-fix"
design = "designs/ancud_ldpc_fix.json"

# The eight-engine top of release 1.4.1: release 1.3's function with the drop count and the register-port
# reset mended (make fix-sources), laid out anew by the top's flow on the released engine (make
# route-top-fix).
[vars]
core_period_ps = "1000"
layout = "build/pd_fix/top"

[files]
synth = "build/synth/ancud_ldpc_fix/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
