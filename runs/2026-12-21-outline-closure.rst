Closure at the fixed outline, with the map sweep
================================================

The outline is now fixed at 62% of the area placed at RTL freeze (die
5,213.28 x 1,349.46 um against 5,158.56 x 1,338.12 um before, see
``doc/plan.rst``), and the RTL gained the map sweep that fixes S3. The flow
was run twice on the new outline: first with the frozen RTL, to judge the
outline alone, then with the sweep. Both runs went from the floorplan to the
GDS at 8 threads without a change to the layout scripts, and both were judged
by the sign-off command's slack and electrical checks (``--only``) before the
whole run.

One script fault showed on the way. With no gcell left over capacity after
global routing, the router wrote no congestion report, and the routing stage
stopped when it tried to read it. A missing report now reads as zero
overflow (``flow/route.tcl``).

=====================================  ===============  ===============  ===============
Figure                                 old outline,     new outline,     new outline,
                                       frozen RTL       frozen RTL       map sweep
=====================================  ===============  ===============  ===============
cells after synthesis                  95,873           95,873           100,108
utilization at placement (check)       63.3%            61.79%           62.82%
global route overflow                  1                0                0
router and antenna violations          0                0                0
setup after the ECO, flow's own        +0.370 ns        +0.555 ns        +0.338 ns
extraction, slow
setup, sign-off, func slow             +0.081 ns        +0.458 ns        +0.124 ns
hold, sign-off, fast                   +0.073 ns        +0.075 ns        +0.077 ns
electrical (slew, load, fanout)        28 of 28         28 of 28         28 of 28
=====================================  ===============  ===============  ===============

The first two columns of sign-off figures come from ``--only slack,electrical``
runs on the ECO stage's database. The wider strip gave the engine band 55 um
more width and 11 um more height, and setup improved by 0.38 ns rather than
reopening, so no repair margin was added. The gain was not traced path by
path. The sweep then took 0.33 ns of it. Its worst paths are still the engine band's broadcast
(``u_engines.event5`` to ``u_engine[0].match_q``, +0.124 ns, and
``retire_after`` to an engine's state clock gate, +0.125 ns); the sweep's own
paths have about 2 ns to spare, and the new ``evt_ready`` lookahead, which
compares the port word's time with the stream time, did not reach the worst
list after placement repair.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
``23d75d6``. It rebuilt synthesis, the layout and the views, and the command
wrote ``runs/signoff.csv``::

  figures: ... power_mw=127.8 period_ns=7.843 setup_slack_ns=0.12428 hold_slack_ns=0.077151 ...
  SIGNOFF PASS perdido_mdec: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's checks that followed all passed::

  ok   utilization 62.82% (cells 1626036 um2, macros 2603595 um2, core 6733088 um2), within 61.5 to 63.0%
  ok   16 chains of 702 to 703 flops
  ok   182 hold cells, 1686 um2 of 1701611 um2 standard-cell area (0.10%, limit 2.0%)
  ok   shift slow (extracted): smallest separation 8.910 ns, groups 3 fall, 2 rise, target 8.0 ns
  ok   shift fast (extracted): smallest separation 9.499 ns, groups 3 fall, 2 rise, target 8.0 ns
  shift_ir: shift power 68.61 mW, VDD 4.67 mV 0.389 %, VSS 7.52 mV 0.626 %
  SCAN PASS
  XCHECK PASS: no unknown control output in 2212 cycles
  check_views: perdido_mdec_slow.lib, 212 figures, worst difference 0.0053 ns (evt_ready clock_to_output_max), 0 over 0.015 ns

The lock check reads N/A there because the clean checkout stands alone; a
``signoff lock`` in the project's own folder passes. The workload's power rose
from 113.4 to 127.8 mW with the sweep and the larger block, the SRAMs' share
from 40.5 to 48.3 mW, and the worst static drop from 0.51% to 0.99% on
``VSS`` (1.24% at 1.25 times the power, against 2%). The drop's worst point
moved to a clock buffer in the south-west of the SRAM rows (866, 397 um).
