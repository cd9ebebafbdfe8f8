include = ["signoff/sagato_rcp_t1.limits.toml", "signoff/block.toml"]
name = "sagato_rcp_t1-full_deck"
design = "designs/sagato_rcp_t1.json"

# the derivative's released layout with the kit's whole DRC deck, extra rules included
[vars]
flow = "build/sagato_rcp_t1/flow"
prefix = "u_rcp."

[files]
synth = "build/sagato_rcp_t1/synth/sagato_rcp_t1.v"
def = "$flow/final.def"
gds = "$flow/sagato_rcp_t1.gds"
