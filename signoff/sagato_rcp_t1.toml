include = ["signoff/sagato_rcp_t1.limits.toml", "signoff/block.toml"]
design = "designs/sagato_rcp_t1.json"

[vars]
flow = "build/sagato_rcp_t1/flow"
# every instance of the derivative sits below the wrapper's u_rcp
prefix = "u_rcp."

[files]
synth = "build/sagato_rcp_t1/synth/sagato_rcp_t1.v"
def = "$flow/final.def"
gds = "$flow/sagato_rcp_t1.gds"

# as for sagato_rcp, the kit's extra rules are left out of the run at this size; they run once on the release
# layout in a run of their own
[decks]
extra_rules = false
