include = "signoff/ancud_ldpc.toml"

# Trial of a metal-only change: a pair of spare inverters is wired into one net of the routed top
# (make spare-eco-top), and the result in build/pd/top/eco is judged against the released layout.
[frozen]
start = "build/pd/top/final.def"
keep = ["base_layers", "logic", "pins", "outline"]
reason = "a spare-cell ECO changes wiring only: the cells, fill, pins and outline stay as released, and the logic differs by one inverter pair"
