Release 1.2 sign-off
====================

Release 1.2 is signed off with the sources and layout of ``b2c44b4``: the
clock-gated RTL, the flow's extraction as sign-off reads it, the column
straps, the placement keep-outs and the spare flops. Two whole sign-off runs
were made from clean checkouts with ``make signoff NUM_THREADS=8``: the
record run (``SIGNOFF_FLAGS=--record``) at ``b2c44b4`` and the release run
(``SIGNOFF_FLAGS=--release``) at ``a0289d2``, which adds to ``b2c44b4`` the
``runs/signoff.csv`` that the record run wrote, documents, the layout
pictures and the capture check's rate (140 MHz instead of 127.5 MHz).

=============  ==========================  ===========================================
Run            Commit                      Verdict
=============  ==========================  ===========================================
record run     ``b2c44b4``                 ``SIGNOFF PASS perdido_mdec: 30 passed; not
                                           applicable: frozen, levels, faults,
                                           record``, 68 min
release run    ``a0289d2`` (layout of      ``SIGNOFF PASS perdido_mdec: 31 passed; not
               ``b2c44b4``)                applicable: frozen, levels, faults``,
                                           72 min
=============  ==========================  ===========================================

Every project check that ``make signoff`` runs after the command passed in
the record run. So did every project check of the release run,
the capture check now at 140 MHz (1.53% on ``VDD`` and 1.74% on ``VSS``). In
the release run the record check passed 24 of 24 items against
``runs/signoff.csv``, and every figure the command printed equals the record
run's (setup +0.175913 ns, hold +0.075357 ns, 89.04 mW, cell area
1,774,623 um2, wire length 7,532,509 um). The views and the checksum file
that it built equal the committed ones, so its GDS and routed netlist equal
the record run's to the byte, and the mutant check drew and judged the same
mutants.

From the record run::

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        60 of 60 items passed
   PASS  mutants      2 of 2 items passed
   ok   16 chains of 710 to 711 flops
   ok   2077 hold cells, 16210 um2 of 1774623 um2 standard-cell area (0.91%, limit 2.0%)
   ok   shift slow (extracted): smallest separation 8.903 ns, groups 3 rise, 2 fall, target 8.0 ns
   shift_ir: shift power 53.34 mW, VDD 3.34 mV 0.279 %, VSS 3.58 mV 0.298 %
   capture_ir: 287.60 mW at 127.5 MHz, VDD 16.75 mV 1.396 %, VSS 19.06 mV 1.588 %
   capture_ir: both rails within 2.0 % up to 160.5 MHz
   compare_power: clear power_mw 77.207 against workload 89.043
   compare_power: rewrite power_mw 60.124 against workload 89.043
   compare_power: PASS no window draws more power or drops a rail further than the workload

Figures
-------

=====================================  ===================  ===================
Figure                                 1.1 (``f5b9412``)    1.2 (``b2c44b4``)
=====================================  ===================  ===================
setup, func and capture, slow          +0.092 ns            +0.176 ns
hold, fast                             +0.074 ns            +0.075 ns
workload power                         127.0 mW             89.0 mW
clear, rewrite power                   111.2, 92.1 mW       77.2, 60.1 mW
shift power                            51.0 mW              53.3 mW
capture power at 127.5 MHz             267.0 mW             287.6 mW
worst drop, workload (VDD, VSS)        0.48%, 1.11%         0.31%, 0.39%
shift IR (VDD, VSS)                    0.28%, 0.37%         0.28%, 0.30%
capture IR at 127.5 MHz (VDD, VSS)     1.42%, 1.92%         1.40%, 1.59%
capture within 2% up to                132.5 MHz            160.5 MHz
shift separation (slow, fast)          9.07, 9.59 ns        8.90, 9.48 ns
hold cells                             467 (0.22%)          2,077 (0.91%)
clock slew at typical                  118 ps               64 ps
cells (synthesis)                      102,503              100,853
cell area                              1,718,600 um2        1,774,620 um2
wire length                            6,933,530 um         7,532,510 um
global route overflow                  108 tracks           10 tracks
mutants (all, control)                 27 of 30, 18 of 20   26 of 30, 18 of 20
views against the routed design        6.0 ps               6.4 ps
=====================================  ===================  ===================

The worst workload drop moved from a clock buffer in the column between
banks 0 and 1 (1.11% on ``VSS`` at 869, 404 um) to ``clkbuf_4_0_0__1060_``
at (18, 480 um) on ``VSS`` and ``clkbuf_0__1060_`` at (2568, 45 um) on
``VDD``, the clock root beside the south pins. Capture draws more than in
release 1.1 because its activity toggles every clock net on every pulse, as
if each gate were open, and release 1.2 has 83 more gates with their
branches. Hold cells went up because the repair now sees the slow corner's
wire load at the fast corner too (``2026-12-23-extraction-correlation.rst``).

The mutant check caught 26 of 30 and 18 of 20. The survivors of the first
draw are the class of engine 12 without its reset (set aside by the check's
own rule in release 1.1, a survivor here since its analysis did not end),
a cluster's stage-7 operand register ``event7_q`` without its reset (new
with the gating: it is loaded by every hit before the hit's stage reads
it), bank 2's clear term in ``port_free`` and engine 37's ``edge_short``
stuck at 1, as in release 1.1. In control the survivors are those of
release 1.1: engine 38's generation carry bit and engine 30's
``merge_pending`` without its reset. None of the four in the first draw
can be told from the design at the ports, so none got a test.

The GDS and routed netlist that the record run built have the checksums in
``views/perdido_mdec.sha256``::

   fc8182cf76f239b59365caf68b89949fc5d8c55b521c96838f4eaa2f7b3ab437  perdido_mdec.gds
   460c8c7451b39446bde02f010a1ab25e626e8271e1e048b2a4ed88cf46b3b285  perdido_mdec.v

What ran beside
---------------

In the first 16 minutes of the record run, ``.ci/run`` ran from a clean
checkout of ``9a38e80`` (14 steps passed in 965 s), and a partial sign-off
and the capture check of the same layout finished in its first minutes. Nothing else ran beside the release run.
