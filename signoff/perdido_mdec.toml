# Sign-off of the flat level perdido_mdec
include = ["signoff/perdido_mdec.limits.toml", "signoff/perdido_mdec.common.toml"]
name = "perdido_mdec"
design = "design.json"

patience = 3

[vars]
layout = "build/flow"
# Power window, from the workload run's figures; make clear-power also runs
# the map clear's and the rewrite's windows
power_from = "window_from_ns"
power_to = "window_to_ns"

# The extra rules are left out as at a release, which does so above 10,000 cells.
[decks]
extra_rules = false

[files]
synth = "build/synth/perdido_mdec.v"
def = "$layout/eco.def"
gds = "$layout/perdido_mdec.gds"

# Hand-off views committed under views/ (make views-commit) against those
# that make views has just built from the routed database
[[rebuilt]]
committed = "views/perdido_mdec.lef"
built = "build/views/perdido_mdec.lef"

[[rebuilt]]
committed = "views/perdido_mdec_slow.lib"
built = "build/views/perdido_mdec_slow.lib"

[[rebuilt]]
committed = "views/perdido_mdec_typ.lib"
built = "build/views/perdido_mdec_typ.lib"

[[rebuilt]]
committed = "views/perdido_mdec_fast.lib"
built = "build/views/perdido_mdec_fast.lib"

# Checksums of the final GDS and the routed netlist (make views)
[[rebuilt]]
committed = "views/perdido_mdec.sha256"
built = "build/views/perdido_mdec.sha256"
