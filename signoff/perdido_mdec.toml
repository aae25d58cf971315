# Sign-off of the flat level perdido_mdec
include = ["signoff/perdido_mdec.limits.toml", "signoff/perdido_mdec.common.toml"]
design = "design.json"

patience = 3

[vars]
layout = "build/flow"
# Power window, from the workload run's figures; the map clear's window is
# clear_from_ns to clear_to_ns (make clear-power)
power_from = "window_from_ns"
power_to = "window_to_ns"

# The extra rules are left out as at a release, which does so above 10,000 cells.
[decks]
extra_rules = false

[files]
synth = "build/synth/perdido_mdec.v"
def = "$layout/eco.def"
gds = "$layout/perdido_mdec.gds"

# Release 1.0's hand-off views, kept under views/release-1.0, against those
# that make views builds from its database (make views CHECK_DIR=build/flow)
[[rebuilt]]
committed = "views/release-1.0/perdido_mdec.lef"
built = "build/views/perdido_mdec.lef"

[[rebuilt]]
committed = "views/release-1.0/perdido_mdec_slow.lib"
built = "build/views/perdido_mdec_slow.lib"

[[rebuilt]]
committed = "views/release-1.0/perdido_mdec_typ.lib"
built = "build/views/perdido_mdec_typ.lib"

[[rebuilt]]
committed = "views/release-1.0/perdido_mdec_fast.lib"
built = "build/views/perdido_mdec_fast.lib"

# Mutants
[[mutants.keep]]
module = "mdec_map_bank"
reason = "the lane write mask (sram_mask[write_lane*16 +: 16]) reaches the flattened model as a part-select of 16'hffff with a negative base, which Verilator reads without its offset, so every write to lanes 1 to 3 got an all-zero mask and was lost; the RTL and the netlist are right, so the bank is simulated as written"
