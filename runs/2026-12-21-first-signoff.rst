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

Second run
----------

See the section below, added when the run ended.
