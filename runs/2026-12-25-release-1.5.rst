Release 1.5: sign-off runs
==========================

Release 1.5 is release 1.4's RTL on a layout made anew with the north join
of ``runs/2026-12-25-north-join.rst``, the check of the kit's extra rules,
and the ``trst`` run's test of the test register's reset
(``runs/2026-12-25-test-register-reset.rst``).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` from a clean checkout
of ``1f99a0b``, 102 minutes in all (the sign-off command 59 minutes), with
two single-thread KLayout runs of the extra rules on whole GDSes beside it. The command's
check lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 115 s
   PASS  placement    3 of 3 items passed, 588 s
   PASS  antenna      1 of 1 items passed, 681 s
   PASS  crossings    8 of 8 items passed, 1010 s
   PASS  equiv        6 of 6 items passed, 1476 s
   PASS  grid         7 of 7 items passed, 1540 s
   PASS  lvs          11 of 11 items passed, 1831 s
   PASS  bench        16 of 16 items passed, 2064 s
   PASS  coverage     3 of 3 items passed, 2246 s
   PASS  parasitics   3 of 3 items passed, 2311 s
   PASS  electrical   28 of 28 items passed, 2311 s
   PASS  corners      15 of 15 items passed, 2315 s
   PASS  slack        60 of 60 items passed, 2316 s
   PASS  rtl          7 of 7 items passed, 2375 s
   PASS  macros       11 of 11 items passed, 2475 s
   PASS  power        3 of 3 items passed, 2538 s
   PASS  drc          3 of 3 items passed, 2630 s
   PASS  ir           2 of 2 items passed, 3139 s
   PASS  routing      6 of 6 items passed, 3167 s
   PASS  gatesim      24 of 24 items passed, 3251 s
   PASS  exceptions   3 of 3 items passed, 3374 s
   PASS  clocks       36 of 36 items passed, 3375 s
   PASS  constrained  26 of 26 items passed, 3375 s
   PASS  sdc          30 of 30 items passed, 3375 s
   PASS  mutants      2 of 2 items passed, 3545 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS perdido_mdec: 30 passed; not applicable: frozen, levels, faults, record

Notes of the ``drc`` and ``mutants`` checks::

   the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   survivor 20 (all): rtl/mdec_engine_bus.sv:247: u_engines.g_cluster[0].event7_q is never reset
   survivor 29 (all): rtl/mdec_track_engine.sv:159: u_engines.u_engine[37].edge_short stuck at 1 in 'if (locked) begin', in the logic of u_engines.u_engine[37].next_mid
   survivor 108 (control): rtl/mdec_track_engine.sv:298: u_engines.u_engine[30].merge_pending is never reset

The project checks after it, as ``make signoff`` printed them::

   ok   utilization 62.94% (cells 1634092 um2, macros 2603595 um2, core 6733088 um2), within 61.5 to 63.5%
   ok   16 chains of 705 to 706 flops
   ok   1505 hold cells, 11837 um2 of 1737967 um2 standard-cell area (0.68%, limit 2.0%)
   ok   shift slow (extracted): smallest separation 8.934 ns, groups 1 rise, 2 rise, target 8.0 ns
   ok   shift fast (extracted): smallest separation 9.470 ns, groups 1 rise, 2 rise, target 8.0 ns
   chains 705 to 706 flops, 3 loads, 22600 bits checked of 22600 expected, 0 errors, 0 unknown
   shift_ir: shift power 51.54 mW, VDD 2.33 mV 0.194 %, VSS 4.07 mV 0.339 %
   capture_ir: 304.94 mW at 140.0 MHz, VDD 12.87 mV 1.073 %, VSS 20.69 mV 1.724 %
   capture_ir: both rails within 2.0 % up to 162.0 MHz
   XCHECK PASS: no unknown control output in 2212 cycles
   check_views: perdido_mdec_slow.lib, 212 figures, worst difference 0.0056 ns (rpt_data[58] clock_to_output_max), 0 over 0.015 ns
   drc_extra: 272 rules of the deck ran on build/drc_extra/grid.gds (top perdido_mdec)
   drc_extra: PASS no marker
   compare_power: clear power_mw 74.253 against workload 85.416
   compare_power: rewrite power_mw 57.132 against workload 85.416
   compare_power: PASS no window draws more power or drops a rail further than the workload

It exited 0 and wrote ``runs/signoff.csv`` (committed in ``1e552f9``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8`` from a clean
checkout of ``1e552f9`` (``runs/signoff.csv`` and the ``tool:`` row of
``signoff/pending`` added to ``1f99a0b``), 91 minutes in all, with a CI run
beside its first 28 minutes. The command's check lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 172 s
   PASS  placement    3 of 3 items passed, 594 s
   PASS  equiv        6 of 6 items passed, 640 s
   PASS  grid         7 of 7 items passed, 645 s
   PASS  crossings    8 of 8 items passed, 777 s
   PASS  parasitics   3 of 3 items passed, 1189 s
   PASS  electrical   28 of 28 items passed, 1190 s
   PASS  slack        60 of 60 items passed, 1192 s
   PASS  corners      15 of 15 items passed, 1192 s
   PASS  lvs          11 of 11 items passed, 1525 s
   PASS  coverage     3 of 3 items passed, 1701 s
   PASS  bench        16 of 16 items passed, 1756 s
   PASS  macros       11 of 11 items passed, 2206 s
   PASS  power        3 of 3 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2368 s
   PASS  routing      6 of 6 items passed, 2497 s
   PASS  rtl          7 of 7 items passed, 2528 s
   PASS  exceptions   3 of 3 items passed, 2605 s
   PASS  clocks       36 of 36 items passed, 2606 s
   PASS  constrained  26 of 26 items passed, 2606 s
   PASS  sdc          30 of 30 items passed, 2606 s
   PASS  gatesim      24 of 24 items passed, 2616 s
   PASS  ir           2 of 2 items passed, 2680 s
   PASS  mutants      2 of 2 items passed, 2856 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS perdido_mdec: 31 passed; not applicable: frozen, levels, faults

Notes of the ``drc`` check::

   the kit's extra rules were not run: this is a release of over 10,000 cells
   density was not checked
   nothing fails under the pending row perdido_mdec:drc:rule/Slt.* in signoff 1.6d: remove the row if its fault is mended

The ``tool:`` row stays: the command does not run the slit rules, so
nothing can fail under it. Every figure equals the record run's (setup
+0.182589 ns, hold +0.073422 ns, 85.4158 mW, mutants 93.3% and 95%), and
the project checks printed the same lines as after the record run
(``drc_extra: PASS no marker``, ``capture_ir: 304.94 mW at 140.0 MHz, VDD
12.87 mV 1.073 %, VSS 20.69 mV 1.724 %``, ``compare_power: PASS``). It
exited 0.
