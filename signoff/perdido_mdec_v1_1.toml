# Sign-off of release 1.1 of perdido_mdec: the retire fix, laid out from the
# revised RTL (the frozen sources with the patches in eco/), with the same limits
include = ["signoff/perdido_mdec.limits.toml", "signoff/perdido_mdec.common.toml"]
name = "perdido_mdec"
design = "build/eco/src/design.json"

patience = 3

[vars]
layout = "build/eco"
power_from = "window_from_ns"
power_to = "window_to_ns"

[decks]
extra_rules = false

[files]
synth = "build/eco/synth/perdido_mdec.v"
def = "$layout/eco.def"
gds = "$layout/perdido_mdec.gds"

# Hand-off views committed under views/ (make views-commit) against those
# that make views has just built from the ECO database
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
