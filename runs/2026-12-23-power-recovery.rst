Workload power of release 1.2
=============================

Release 1.2 draws 89.0 mW over the workload window, against 127.0 mW for
release 1.1 and a target of 114.3 mW, at the same clock, function, corner
(typical), mode (func) and activity source (run ``test=workload,seed=1``,
window from ``window_from_ns`` to ``window_to_ns``). Almost all of the
saving comes from clock gates in the RTL. The breakdown of release 1.1
(``2026-12-23-power-breakdown.rst``) showed that 6,453 of 11,349 flops took
every clock edge although most of them load new data in under a quarter of
the cycles, and that their clock pins and leaf buffers drew about 35 mW.

What changed
------------

Each gate is a ``mdec_clock_gate`` on the unit's group clock, forced open in
shift by ``scan_en``, and opened by the valid or write that loads its
registers. The rule in ``doc/plan.rst`` is 16 flops or more behind a gate
whose enable is high in under half of the workload's cycles. The enables
below are from the breakdown of the release 1.2 layout's sign-off power
run, with the line of the release 1.1 breakdown that each gate attacks.

====================================  =====  =====  ======  =====================================
Gates                                 Gates  Flops  Enable  Line of the release 1.1 breakdown
====================================  =====  =====  ======  =====================================
map bank issue, read, read data,      40     1,944  0.125   map banks, logic (13.68 mW):
write register, result                              to      ``last_word2``, ``period_word2``,
                                                    0.250   pipeline fields, write register
configuration write, drops, status    3      530    0       config (2.99 mW)
cluster stages 5 to 7 (with each      18     1,098  0.225   engine bus (9.36 mW), ``dist_q``
engine's ``dist_q``), by the hit                            (3.84 mW), repair buffers along the
of the stage before                                         band
cluster settings copies               6      186    0       engine bus
track manager stages 5 to 8           4      212    0.225   track manager (2.63 mW)
bit queue entries, work, history      10     694    0.007,  frame decode (3.47 mW),
                                                    0.052   ``queue_entry``
report staging and pending status     2      159    0.001   report queue (1.28 mW)
====================================  =====  =====  ======  =====================================

The engine bus and the manager were first gated by the event's valid, but
the workload carries a valid event in every cycle and a classified one in
22.5% of them. Only a classified event uses the operands (position, class,
half period), so their stages load behind the hit, while the time, the far
step, the valid and the hit stay on the free clock for the retire test.
That also holds the operands still at the 48 engines, whose distance logic
had been toggling on every unclassified event.

Nothing visible at the ports changed. The locked testbench, the model's
cases, the unit benches and the four-state check pass, coverage is 99.8% of
lines and 99.4% of branches, and the mutant check catches 27 of 30 and 18
of 20, as in release 1.1. One survivor is new: ``event7_q`` of a cluster
without its reset, which is read only behind a hit.

Before and after
----------------

Both columns are ``make power-breakdown`` on a sign-off output: release 1.1
from its record run at ``f5b9412``, release 1.2 from the partial sign-off
(``--only slack,electrical,clocks,power,ir,routing``) of the layout of
``b2c44b4``, which the record run rebuilds from a clean checkout.

============================  ===========  ===========
Line                          Release 1.1  Release 1.2
============================  ===========  ===========
map bank SRAMs                47.09 mW     47.10 mW
clock tree                    21.36 mW     16.71 mW
engines (48)                  15.42 mW     5.84 mW
map banks, logic              13.68 mW     4.88 mW
engine bus                    9.36 mW      3.31 mW
repair buffers, top level     5.44 mW      4.14 mW
frame decode (logic)          3.47 mW      0.44 mW
config                        2.99 mW      0.10 mW
track manager                 2.63 mW      1.51 mW
report queue (logic)          1.28 mW      0.49 mW
other units and SRAMs         4.30 mW      4.55 mW
total (sign-off power_mw)     127.02 mW    89.04 mW
============================  ===========  ===========

============  ===========  ===========
Group         Release 1.1  Release 1.2
============  ===========  ===========
SRAMs         48.31 mW     48.32 mW
registers     40.34 mW     14.95 mW
clock tree    21.36 mW     16.71 mW
logic         16.98 mW     9.04 mW
leakage       0.03 mW      0.03 mW
============  ===========  ===========

Flops behind a clock gate went from 4,896 of 11,349 (43.1%) to 9,719 of
11,395 (85.3%). The SRAMs did not move: their accesses are what the
function needs, and the only lever left there, a slower sweep, would
change the holds of ``evt_ready`` that the interface specifies.

The layout of release 1.2 also carries the column straps, the placement
keep-outs at density 0.65 and the spare flops. Its placed wire length is
longer than release 1.1's, which the switching power of the logic absorbs
(``2026-12-23-placement.rst``).

Not done
--------

The largest lines left ungated are the cluster time fields (270 flops,
1.2 mW with their leaves), which every valid event loads for the retire
test, the sweep and skip words of the banks, the engines' one-bit pulse
registers and the port registers of the ingress and the report stream.
The clock tree's leaf clustering of 8 sinks was not changed. The power
figure is the sign-off's estimate from an activity without cell delays, so
glitch power is left out, and its SRAM part rests on the estimator's
independent pin states, which the release 1.1 breakdown puts 2.85 mW under
a count of the real accesses.
