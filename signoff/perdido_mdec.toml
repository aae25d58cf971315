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
def = "$layout/change.def"
gds = "$layout/perdido_mdec.gds"

# Release 1.3 adds the lost flag in metal only: spare cells of group 15
# are wired to the report queue on the routed release 1.2.1 layout, which
# make rebuilds and compares with its released GDS before the change.
# The check fails on any change on the layers it lists, so these are the
# layers held. The change is wired on Metal1 to Metal4 with Via1 to Via3,
# but for lost_record, which reaches the FIFO's data pin over the SRAMs on
# TopMetal1, since around them on Metal4 its slew at the pin is over the
# SRAM's limit.
[frozen]
start = "$layout/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["lost_record"]
reason = "function change by spare cells; lost_record alone crosses the SRAMs above Metal4 to meet the data pin's slew limit"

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
