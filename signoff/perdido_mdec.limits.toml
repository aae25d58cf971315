# Perdido-MDEC: the specification's limits for the level perdido_mdec.
kind = "block"
kit = "ihp-sg13g2"
cells = 200000                  # twice the planned 100,000 cells

[limits]
ir_drop_pct = 1.6               # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "TopMetal1"         # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Clocks. The first entry that matches a clock and a mode binds.
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 7.843               # 127.5 MHz
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                # the tester's 100 MHz shift clock
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = ["shift_ph*"]
modes = ["shift"]
period_ns = 40.0                # four 25 MHz phases, 10 ns apart
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = ["test_tck"]
modes = ["func", "shift", "capture"]
period_ns = 50.0                # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.235]

# Port budgets, outside the block, from the mean clock arrival.
[[timing.port]]
name = ["evt_data", "evt_type", "evt_valid"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["evt_ready"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["rpt_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["test_tms", "test_tdi", "test_tdo"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput of the sustained workload, one event per clock.
[[goal]]
figure = "bench_event_rate_pct"
min = 99.5

# Outline at RTL freeze: 62% utilization. The cells and SRAMs placed at the
# freeze take 4.180 mm2, so the core is 6.741 mm2 (5,193 x 1,298 um at 4:1)
# and the die about 7.04 mm2 with the core margins; the bounds are 61.5% and
# 62.5% utilization.
[[goal]]
figure = "die_area_um2"
min = 6990000
max = 7100000
