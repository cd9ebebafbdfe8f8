include = ["signoff/sagato_rcp.limits.toml", "signoff/block.toml"]

design = "design.json"

[vars]
flow = "build/flow"
# instance prefix of the level, none at the top of sagato_rcp
prefix = ""

[files]
synth = "build/synth/sagato_rcp.v"
def = "$flow/final.def"
gds = "$flow/sagato_rcp.gds"

# release 1.3: the release 1.2 function at 10% below its 91.1 mW, from the same workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 82.0

# The kit's extra rules run on one core and took 2.5 hours of the whole run at this size. A release over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false
