# Modes, constraints, crossings and supply of perdido_mdec

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Port drivers and loads, and the ports that the locked budgets leave out
[[timing.port]]
name = ["rpt_*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_phase"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 1.0]

# Outside shift the scan ports carry no data, but they stay timed against clk
# so that no path from them is left unconstrained.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl.control[0]*"]
reason = "test_mode crosses from test_tck into the core through the two-flop u_test_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives the core reset straight through, with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["test_trst_n"]
reason = "test control reset, asserted and released by the tester with test_tck stopped"

# Supply: the chip's TopMetal2 lands on five tap sites a rail along the north edge.
# The floorplan writes these points to build/flow/power_sources.toml from the
# fixed outline, and the floorplan check holds them equal.
[power]
# Power over the workload's measurement window, with every engine tracking
workload = "test=workload,seed=1"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["TopMetal1", 521.33, 1336.67], ["TopMetal1", 1563.98, 1336.67], ["TopMetal1", 2606.64, 1336.67], ["TopMetal1", 3649.30, 1336.67], ["TopMetal1", 4691.95, 1336.67]]
sources.VSS = [["TopMetal1", 502.58, 1313.88], ["TopMetal1", 1560.98, 1313.88], ["TopMetal1", 2619.38, 1313.88], ["TopMetal1", 3639.98, 1313.88], ["TopMetal1", 4698.38, 1313.88]]
