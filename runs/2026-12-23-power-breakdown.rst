Workload power of release 1.1 by unit, group and register
=========================================================

Release 1.1 draws 127.0 mW over the workload window (typical corner, func
mode). The next release must come down to 114.3 mW at the same clock and
function, so 12.7 mW has to go. To find where it goes, this record splits
the sign-off's own figure: ``scripts/power_breakdown.py`` reads the per-instance
power and the annotated pin activity of a sign-off output folder, and the
routed netlist that its layout check wrote. It adds the instances up again
and fails unless that sum is within 0.01 mW of the sign-off's ``power_mw``,
so every line below is in the sign-off's own measure. It also fails on any
line of either input that it cannot read. It was run on the sign-off output
of the release 1.1 record run at ``f5b9412``::

  make power-breakdown BREAKDOWN_RUN=<record run>/build/signoff/perdido_mdec

All figures in this record come from that run. No layout or power run was
made for it, and every saving below is an estimate.

Breakdown
---------

The clock tree is every cell that drives a clock net: the tree buffers, the
clock gates, the phase muxes and the shift divider. Repair buffers are the
top-level buffers that timing and design repair inserted (``rebuffer``,
``fanout``, ``load_slew``, ``max_cap``, ``wire``, ``hold``).

===========================  ======  ======
Unit                         mW      Share
===========================  ======  ======
Map bank SRAMs (16)          47.09   37.1%
Clock tree                   21.36   16.8%
Engines (48)                 15.42   12.1%
Map banks, logic             13.68   10.8%
Engine bus                    9.36    7.4%
Repair buffers, top level     5.44    4.3%
Frame decode                  3.47    2.7%
Config                        2.99    2.4%
Track manager                 2.63    2.1%
Report queue                  1.28    1.0%
Map controller                1.19    0.9%
Ingress                       1.15    0.9%
Frame decode SRAMs (2)        1.12    0.9%
Classifier                    0.58    0.5%
Everything else               0.25    0.2%
Total                        127.02  100%
===========================  ======  ======

The worst engine is engine 42 at 0.339 mW, against a mean of 0.321 mW.

===========  ======  ======
Group        mW      Share
===========  ======  ======
SRAMs        48.31   38.0%
Registers    40.34   31.8%
Clock tree   21.36   16.8%
Logic        16.98   13.4%
Leakage       0.03    0.0%
===========  ======  ======

Only the engines have clock gates. Their 48 state gates hold 4,848 flops at
a mean enable of 0.0047, and their 48 life gates hold one flop each. That
is 4,896 of 11,349 flops (43.1%). The other 6,453 are clocked on every
cycle, and most of them seldom change:

==================================  =====  =======  =====  =========  ==========
Register                            Flops  Q/clock  mW     Clock pin  Leaf share
==================================  =====  =======  =====  =========  ==========
u_engines.u_engine[*].dist_q        432    0.467    3.84   1.78       0.73
u_bank[*].last_word2                512    0.012    2.85   2.70       0.86
u_bank[*].period_word2              512    0.005    2.76   2.66       0.91
u_frame.queue_entry                 552    0.002    2.63   2.55       0.79
u_engines.event5                    300    0.190    1.94   1.36       0.59
u_engines.event7                    294    0.188    1.93   1.33       0.59
u_engines.g_cluster[*].event6       294    0.188    1.84   1.33       0.58
u_config.window_lo                  192    0        1.06   1.03       0.29
u_config.window_hi                  192    0        1.06   1.03       0.35
==================================  =====  =======  =====  =========  ==========

"Clock pin" is the internal power that the power run charges at the flop's
clock pin. "Leaf share" is the flop's part of the cell that drives its
clock net, split evenly over that net's clock pins. That is what a gate
ahead of the flop saves while it is closed. Note that the power run charges
0.042 pJ a cycle at an ``sg13g2_sdfrbpq_1`` clock pin. This is the typical
Liberty's unconditional group (0.0212 pJ a cycle at 0.1 ns slew) plus the
group of the flop's state (about 0.021 pJ). The script reproduces the
run's figure that way (1.03 of 1.06 mW for ``window_lo``), so the savings
below are in the sign-off's measure. In silicon the clock-pin part is about
half of it.

The SRAM accesses are what the function needs. Each event reads and
writes one bank of both maps. At one event a cycle, each macro of a map
gets 0.125 reads and 0.125 writes a cycle. The sweep adds one read every 8
cycles to each last-transition macro.

==========================  =====  =====  =====  =====  ======  ====  ==========  ============
Macros                      A_MEN  A_WEN  A_REN  Reads  Writes  mW    A_CLK, run  A_CLK, count
==========================  =====  =====  =====  =====  ======  ====  ==========  ============
u_bank[*].u_last (8)        0.375  0.750  0.250  0.250  0.125   27.5  25.86       28.09
u_bank[*].u_period (8)      0.250  0.875  0.125  0.125  0.125   19.6  18.95       19.41
u_frame.u_hist (2)          0.104  0.052  0.948  0.052  0.052   1.12  1.09        1.25
u_report.u_fifo (2)         0.002  0.001  0.999  0.001  0.001   0.11  0.08        0.08
==========================  =====  =====  =====  =====  ======  ====  ==========  ============

The duties are means over the group, and the powers are sums. The macro
Liberty charges A_CLK by the state of A_MEN, A_WEN and A_REN (80.0 pJ a
write, 68.9 pJ a read, 0.55 pJ idle with A_WEN high). The power run takes
the probability of each state as a product of independent pin duties, but
the wrappers tie A_REN to the inverse of A_WEN. The real accesses were
counted instead, taking the rarer of A_REN and A_WEN as seen only while
A_MEN is high, which holds for both wrappers. With those counts the
clock-pin power of the 20 macros is 48.82 mW against the run's 45.97 mW, so
the sign-off's SRAM figure is 2.85 mW (6%) low. Nothing below is aimed at
that gap, because a change such as the idle level of A_WEN would move only
the estimate.

Levers
------

Each lever names the line of the breakdown that it cuts. A clock gate saves
its flops' clock pin and leaf share while it is closed, less 1.9 uW for
the gate itself (the engines' gates, as measured).

====  ====================================================  ==============================  ====
Rank  Change                                                Line                            mW
====  ====================================================  ==============================  ====
1     Hold the event operands (x, y, half, class,           engines, engine bus, repair     15.1
      polarity) in ``event5``, ``event6`` and ``event7``    buffers
      unless the event is classified, with a clock gate
      on the hit bit
2     Gate ``last_word2`` and ``period_word2`` with the     u_bank[*].last_word2,           5.8
      read of the cycle before                              period_word2
3     Gate the configuration registers and the setting      config, u_engines near_radius,  5.0
      copies at the clusters with the write of their        close_radius, retire_after
      address
4     Gate each bit queue entry with its push, and the      u_frame.queue_entry, frame      4.3
      frame decoder's work and history registers with the   decode
      bit they take
5     Gate the bank pipeline registers (``time1``,          map banks                       4.2
      ``time2``, ``wr_last``, ``wr_period``, ``res_half``,
      ``skip_word`` and the other low-toggle ones) with
      the bank's own issue or write
6     Gate the track manager's event copies with the hit    track manager                   2.0
      bit, and ``busy_q`` and ``spare_q`` with a spawn or
      free
7     Gate ``dist_q`` of each cluster with the hit bit      u_engine[*].dist_q              1.9
8     Gate the report queue's staging and output            report queue                    1.7
      registers with their write and beat
9     Gate the time bases and pass starts of the ingress,   ingress, map controller,        1.6
      map controller and classifier                         classifier
10    Gate the engines' pulse registers (``match_q``,       engines                         1.2
      ``commit_q`` and the rest) with the hit bit or a
      pending pulse
11    Cluster 16 clock pins per leaf buffer instead of 8    clock tree                      2
12    Size down the non-clock buffers above drive 1         repair buffers                  0.5
====  ====================================================  ==============================  ====

Lever 1 rests on one assumption. Only 22.5% of cycles carry a classified
event (the hit bit's duty), yet the operand bits toggle 0.2 to 0.57 times a
cycle at every engine. The match test, the spawn and the update use these
fields only for a classified event, while the retire test uses only the
time, the far bit and the valid bit. So the fields can hold their value
otherwise, and the estimate assumes that their toggles, and those of the logic they
drive, fall to the hit bit's duty. The estimate adds 3.0 mW for the clocks
of the 594 operand flops and 6.0 mW for their fan-out cone. That cone is
7.78 mW, of which 2.00 mW is in repair buffers along the band. The cones
were printed by the script's ``--cone`` option, which sums the logic
driven by the Q pins of the matching registers up to the next register::

  python3 scripts/power_breakdown.py RUN RUN/layout/final.v \
    --cone 'u_engines\.event[57]\[(15|16|...|47|65|...|297)\]\$_DFF_PP0_' \
    --cone 'u_engines\.u_engine\[\d+\]\.dist_q.*'

Bits 15 to 47 of each cluster's 50-bit event are the operand fields. The
estimate also adds 3.3 mW for the D and Q power of the engine registers that the
operands feed (``dist_q``, ``sum_x``, ``sum_y``, ``px``, ``py`` and the
slicer), 1.5 mW for the winner select that ``dist_q`` drives (its cone is
1.95 mW) and 1.3 mW for the operand flops' own D and Q power.

Levers 2 to 10 need no such assumption, since their enables follow from the RTL:
a bank reads 0.25 (last-transition) or 0.125 (period) of cycles, the bit
queue takes a bit in 0.052 of cycles, and the configuration and time-base
registers did not change in the window. Levers 2, 3 and 4 alone save about
15.1 mW, more than the 12.7 mW needed. Lever 2 adds no logic to the SRAM
read path, which leaves 0.39 ns at the slow corner, but the gated clock
moves the capture edge. Its setup and hold from A_DOUT must be checked
after the tree is built. In capture mode each new gate's enable must
include test_mode, so that a capture still loads the bypassed data.

Levers 11 and 12 are ranked last because they are the least certain. The leaf buffers drive 7.5 clock
pins each on average (1,534 leaf buffers, 5.8 mW of internal power) because
the tree stage clusters 8 sinks. Clustering 16 would remove about half of
them, but it lengthens the leaf wires and spends the clock slew margin
(118 ps at typical against 150 ps), so only a layout run can show its
gain. The non-clock buffers and inverters above drive 1 draw 0.41 mW of
internal power and 2.40 mW of switching. Most of the switching is in their
loads and would stay.

One more lever changes the function, so it is kept apart. The sweep's
reads are a third of the last-transition macros' accesses, 8.8 mW by the
access count. Halving the sweep rate would save about 4.4 mW. But the sweep
rate sets the hold rules of ``evt_ready`` in ``doc/interface.rst``
(Throughput), so this lever needs a change of the specification.

Checks
------

The total check was seen to fail. ``make power-breakdown-fails`` cuts the
record run's ``instances.tsv`` at 10,000,000 bytes, in the middle of a
line, and must see the script fail. It printed::

  power_breakdown: FAIL instances.tsv line 189052 unparsed: u_bank[1]._3536_ sg13g2_nand4_1 ...

The same table cut at the end of a line failed on the sum (34.436 mW
against 127.024 mW), and an ``activity.tcl`` cut in mid-line failed on its
line 157927. The script gives the same tables from the netlist that the
sign-off wrote (no physical cells) and from the ECO stage's netlist (with
them).

None of the savings has been measured. That needs the RTL changes, a new
layout and a sign-off power run. The leaf share and the
operand assumption of lever 1 are the weakest parts of the estimate. The
script is not part of CI, because it needs a sign-off output folder.
