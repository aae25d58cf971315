First sign-off runs on the routed design
========================================

The whole sign-off command ran twice on the routed layout of the committed
flow (commit ``eaaccba`` for the layout). The first run used the testbench
as it stood then. The second run followed the fixes listed below, on the
same layout after the tap-pin ECO. Both ran every check group in func, shift
and capture at the slow, typical and fast corners.

First run
---------

The first run took 105 minutes on 6 threads and ended in SIGNOFF FAIL with
17 checks passed. The layout checks held: placement, macros, grid, routing
(no open, short or router marker), antenna, LVS, parasitics, corners and
clocks (36 of 36). Equivalence with the synthesized netlist and with the RTL
passed, as did the crossings and structure checks.

Figures from its report:

======================================  ==================
Figure                                  Value
======================================  ==================
setup slack, func slow                  -0.150 ns
setup slack, shift slow                 +0.671 ns
hold slack, worst (fast)                +0.065 ns
clock skew                              0.79 ns
port skew                               0.16 ns
cell area                               1.631 mm2
utilization                             64.1%
die                                     6.903 mm2
wire length                             6.52 m
======================================  ==================

What failed, and what followed:

- bench, coverage, mutants, gatesim, power and ir: every run failed at cycle
  2,071 on ``evt_ready low with 1 words in the input buffer``. The bench still
  expected the old two-word input buffer, while the specification had
  changed to one word. The bench now checks the one-word rule, and all ten
  runs pass.
- drc: 16 markers of ``topmetal1_pin_Offgrid``. The tap pin boxes sat at
  fractions of the die width, off the 5 nm grid. An ECO stage
  (``flow/eco.tcl``) snaps the four boxes that were off the grid.
- constrained and exceptions: ``scan_in`` had no input delay in func and
  capture, ``scan_out`` no output delay in capture, and two false paths on
  those ports matched no path. The false paths were replaced by port
  delays against ``clk``.
- electrical: two pins over the slew limit (``u_config._2513_/A``, 2.654 ns
  against 2.507), two SRAM outputs over their 64 fF load limit
  (``u_report.u_fifo[1]`` A_DOUT[58] at 66.8 fF), and 68 ports with no
  buffer. A flow change with port buffers and repair margins made the
  routed setup worse (-0.47 ns), so it was not kept. These stay open in
  ``signoff/pending``.
- slack: setup at the slow corner missed by 0.150 ns on one endpoint in func
  and capture (``u_engines.event5[100]`` to ``u_engine[16].match_q``). The
  flow's own extraction had read +0.09 ns there. This stays open.
- goals and record: no workload figure, and no ``runs/signoff.csv`` yet.

The testbench also failed from an all-ones start in simulation. Both resets
were low from time 0, so the asynchronous resets saw no edge and the test
control register kept its power-up value. The bench now lowers both resets
after time 0.

Later runs
----------

A second whole run on the tap ECO's layout was cut off by a machine stop
before its verdict, and nothing of it was kept. The misses above were then
closed by an ECO stage (``runs/2026-12-21-routed-eco.rst``) and by the
mutant check's cause (``runs/2026-12-21-mutants.rst``).

The third whole run, on the new ECO's layout, failed in three checks that
were the configuration's, not the design's: power and ir found no bench run
named ``test=workload`` (the run's name carries its seed), and sdc wanted a
budget for the scan ports' delays against ``clk`` outside shift. Its mutant
check still ran the bench from before the new phases (22 of 30). With both
settings fixed and the new bench, the fourth run passed:

::

  PASS  slack        60 of 60 items passed, 1721 s
  PASS  electrical   28 of 28 items passed, 1692 s
  PASS  mutants      3 of 3 items passed, 3876 s
  PASS  power        3 of 3 items passed, 3518 s
  PASS  ir           2 of 2 items passed, 3976 s
  PASS  drc          3 of 3 items passed, 3918 s
  PASS  lvs          11 of 11 items passed, 3514 s
  SIGNOFF PASS perdido_mdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, which ``signoff run --record``
wrote.
