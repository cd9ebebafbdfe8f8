include = ["signoff/sagato_rcp_t1.limits.toml", "signoff/block.toml"]
name = "sagato_rcp_t1-rehearsal"
design = "designs/sagato_rcp_t1.json"

# the metal-only ECO rehearsal of eco/sagato_rcp_t1_rehearsal.eco on the derivative's release layout, made by
# make rehearsal LEVEL=sagato_rcp_t1
[vars]
flow = "build/sagato_rcp_t1/rehearsal"
prefix = "u_rcp."

[files]
synth = "build/sagato_rcp_t1/synth/sagato_rcp_t1.v"
def = "$flow/final.def"
gds = "$flow/sagato_rcp_t1.gds"

# only metal and via shapes may differ from the release layout
[frozen]
start = "build/sagato_rcp_t1/flow/final.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
reason = "a spare-cell edit on the release layout changes its metal and via masks alone"

# as in the main configuration, the extra rules are left out at this size
[decks]
extra_rules = false
