Release 1.1 sign-off
====================

Release 1.1 was signed off with the sources and layout of ``f5b9412``: the
retire fix, the busy-bank phase of run ``wrap`` and the spare cells, laid
out anew from the revised RTL. Three whole sign-off runs were made, each
from a clean checkout with ``make signoff NUM_THREADS=8``: two record runs
(``SIGNOFF_FLAGS=--record``) and the release run (``SIGNOFF_FLAGS=--release``)
at ``b231dce``, which differs from ``f5b9412`` only in documents, a tools
log excerpt and the ``runs/signoff.csv`` that the second record run wrote.

=====================  ==========================  ======================================
Run                    Commit                      Verdict
=====================  ==========================  ======================================
record run             ``3e7b4dc`` (busy-bank      ``SIGNOFF PASS perdido_mdec: 30
                       phase, no spares)           passed; not applicable: frozen,
                                                   levels, faults, record``, 73 min
record run             ``f5b9412`` (spares)        the same verdict line, 69 min
release run            ``b231dce`` (layout of      ``SIGNOFF PASS perdido_mdec: 31
                       ``f5b9412``)                passed; not applicable: frozen,
                                                   levels, faults``, 60 min
=====================  ==========================  ======================================

Every project check that ``make signoff`` runs after the command passed in
all three runs. The run at ``3e7b4dc`` left ``runs/signoff.csv`` as it was,
since its layout is that of ``6612d9b``. The run at ``f5b9412`` rewrote it.
In the release run the record check passed 24 of 24 items against that
file, and every figure the command printed equals the record run's (setup
+0.092087 ns, hold +0.074054 ns, 127.02 mW, cell area 1.7186e6 um2, wire
length 6.9335e6 um). The views that the release run built equal the
committed ones line for line after their header. The mutant check caught 27
of 30 and 18 of 20 there, with the same three survivors in the first draw,
and set the same mutant (number 0) aside by rule.

An earlier release run, on the build of the record run at ``f5b9412``, was
cut off when its machine was shut down; the nine checks it had reported by
then had passed, and it gave no verdict.

Figures
-------

=====================================  ================  ================
Figure                                 ``6612d9b``       ``f5b9412``
=====================================  ================  ================
setup, func and capture, slow          +0.121 ns         +0.092 ns
hold, fast                             +0.071 ns         +0.074 ns
cell area                              1,711,130 um2     1,718,600 um2
wire length                            6,903,520 um      6,933,530 um
workload power                         127.6 mW          127.0 mW
worst drop, workload (VDD, VSS)        0.48%, 0.88%      0.48%, 1.11%
shift IR (VDD, VSS)                    0.49%, 0.34%      0.28%, 0.37%
capture IR (VDD, VSS)                  1.17%, 1.75%      1.42%, 1.92%
capture within 2% up to                145.5 MHz         132.5 MHz
shift separation (slow, fast)          8.99, 9.57 ns     9.07, 9.59 ns
hold cells                             373 (0.19%)       467 (0.22%)
mutants (all, control)                 26 or 25 of 30,   27 of 30,
                                       18 of 20          18 of 20
views against the routed design        6.0 ps            6.0 ps
=====================================  ================  ================

The mutant check set ``cls`` of engine 12 (mutant 0) aside by its own rule
in all three runs, and caught the mutant drawn in its place. Without that, the score
would be 26 of 30, still at the bar. Three survivors stay: ``bit_x`` of the
track manager without its reset, bank 2's clear term in ``port_free`` and
engine 37's ``edge_short`` stuck at 1.

From the record run at ``f5b9412`` (the release run printed the same
lines but for the times)::

   PASS  mutants      2 of 2 items passed, 2170 s
   PASS  slack        60 of 60 items passed
   setup/func/slow_1p08V_125C: 0.092087 ns, u_ingress.iss_data[24] to u_config.status_value[13]
   drop/VSS: 1.1093 % (at most 1.6), 13.3 mV at clkbuf_4_0_0__1060_ (869.04, 404.07)
   capture_ir: both rails within 2.0 % up to 132.5 MHz
   compare_power: PASS no window draws more power or drops a rail further than the workload

What ran beside
---------------

The run at ``3e7b4dc`` shared the machine with the spare-cell layout trials
(6 threads) for most of its time. The run at ``f5b9412`` shared it for its
first 18 minutes with the end of the first run's project checks (8 threads)
and a sign-off run of seven layout checks (4 threads), and then ran alone.
The release run ran alone on the machine's 15 cores for its 60 minutes.
