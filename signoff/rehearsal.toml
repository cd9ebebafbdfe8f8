include = ["signoff/sagato_rcp.limits.toml", "signoff/block.toml"]
name = "sagato_rcp-rehearsal"

# the metal-only ECO rehearsal of eco/rehearsal.eco, made by make rehearsal
[vars]
flow = "build/rehearsal"

# only wires may differ from the release layout
[frozen]
start = "build/flow/final.def"
keep = ["logic", "base_layers", "pins", "outline"]

# as in the main configuration, the extra rules are left out at this size
[decks]
extra_rules = false
