include = ["signoff/sagato_rcp.limits.toml", "signoff/block.toml"]
name = "sagato_rcp-rehearsal"

design = "design.json"

# the metal-only ECO rehearsal of eco/rehearsal.eco on the release layout, made by make rehearsal
[vars]
flow = "build/rehearsal"
prefix = ""

[files]
synth = "build/synth/sagato_rcp.v"
def = "$flow/final.def"
gds = "$flow/sagato_rcp.gds"

# only metal and via shapes may differ from the release layout
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
reason = "a spare-cell edit on the release layout changes its metal and via masks alone"

# as in the main configuration, the extra rules are left out at this size
[decks]
extra_rules = false
