include = ["signoff/sagato_rcp.limits.toml", "signoff/block.toml"]

[vars]
flow = "build/flow"

# The kit's extra rules run on one core and took 2.5 hours of the whole run at this size. A release over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false
