include = "signoff/ldpc_engine.toml"

# Trial of a metal-only change: a pair of spare inverters is wired into one net of the routed engine
# (make spare-eco-engine), and the result in build/pd/engine/eco is judged against the released layout.
[frozen]
start = "build/pd/engine/final.def"
keep = ["base_layers", "logic", "pins", "outline"]
reason = "a spare-cell ECO changes wiring only: the cells, fill, pins and outline stay as released, and the logic differs by one inverter pair"
