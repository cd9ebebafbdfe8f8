include = ["signoff/sagato_rcp.limits.toml", "signoff/block.toml"]
name = "sagato_rcp-full_deck"

design = "design.json"

# the released layout with the kit's whole DRC deck, extra rules included
[vars]
flow = "build/flow"
prefix = ""

[files]
synth = "build/synth/sagato_rcp.v"
def = "$flow/final.def"
gds = "$flow/sagato_rcp.gds"
