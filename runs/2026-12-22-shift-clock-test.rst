A bench test for the group 2 shift clock
========================================

The mutant check of release 1.1 left ``u_clock_phase.phase[2]`` stuck at 1
at pin A1 of group 2's clock mux as a survivor. The mutant removes every
clock edge of group 2 in shift and changes nothing outside it. The shift
simulation of the routed netlist catches it
(``make scan-flush-group-mux``), but the mutant check runs only the
testbench on the RTL, and no run of the testbench looked at any register
during a shift: ``trst`` shifted and checked only ``scan_phase``.

Test
----

Run ``trst`` now leaves a status record waiting at the report port, with
``rpt_ready`` low, before it enters test mode, and raises ``rpt_ready`` for
the first shift of 22 edges. Shift clocks every register on its group's
phase, so the report port's registers must change within the shift; the run
fails if all 66 of them (``rpt_valid``, ``rpt_last``, ``rpt_data``) keep their
values through it. At RTL, which has no chain, the report queue is in group 2
and sends its two beats on the first two rises of ``scan_phase[2]``. In the
final netlist the same registers take chain data instead.

A first form of the check also required that the port change only on the
rises of ``scan_phase[2]``. It passed on the RTL and failed on the final
netlist, at shift edges 4, 8, 12, 16 and 20: the scan stage, which moves
registers across group boundaries until the groups hold equal numbers of
scan flops (``doc/plan.rst``, scan), had put 25 of the 66 port registers
(``rpt_data[38]`` and ``rpt_data[63:40]``) on group 3's clock, read from the
flattened final netlist. So the bench asks only for a change.

What was run
------------

==========================================================  ==========================================
Run of ``trst``                                             Result
==========================================================  ==========================================
RTL, Verilator (``scripts/run_bench.sh``)                   pass
RTL, four-state simulator, as ``make bench-sim`` runs it     pass
RTL with group 2's mux input A1 tied to 1, Verilator        fail: ``report port unchanged through 22
                                                            shift edges: its registers took no shift
                                                            clock``
The same copy, four-state simulator                         fail, same message
Final netlist of the ``b1db093`` layout, flattened as the   pass from three random starts and from
sign-off's gate simulation writes it, Verilator             all ones
==========================================================  ==========================================

The final netlist run used the flattened netlist and cell models from the
gate simulation folder of a whole sign-off run on a clean checkout of
``501bfbc`` (same layout), built with the new bench in Verilator by hand.
The synthesized netlist was not run with the new bench before the sign-off
run, which runs it.

Mutant check
------------

``signoff run --only mutants`` on the release 1.1 configuration, signoff
1.6d, seed 1:

===================================  =====================  =====================
Figure                               ``501bfbc`` tests      with this test
===================================  =====================  =====================
all modules                          24 of 30 (80%)         25 of 30 (83.3%)
control logic                        18 of 20 (90%)         18 of 20 (90%)
time                                 618 s, 8 threads,      639 s, 6 threads,
                                     machine idle           beside a sign-off run
===================================  =====================  =====================

The second run used a scratch copy of the configuration with ``patience =
10`` in place of 3, to see whether a longer proof settles the equivalent
survivors. Each proof's command line (``proofs/proofN.log.cmd``) still limits
it to 20 s of CPU, as with ``patience = 3``, and the same four survivors
stayed unsettled; the copy was not kept. The draw does not depend on the
testbench, so both runs have the same mutants.

Open
----

The general draw misses its bar of 85% by one mutant. Its five survivors
are those of ``2026-12-22-bank-mutants.rst`` less the group 2 mux input:
``cls`` of engine 12 and ``bit_x`` of the track manager without their
resets (each is written before it is read), the bank 2 clear term in
``port_free`` (no sweep credit exists while the maps are cleared),
``edge_short`` of engine 37 stuck at 1 in the logic of ``mid`` (``mid``
matters only while the engine is locked, and every lock sets it), and bank
1's sweep credit stuck at 1, which only shortens holds that the
specification bounds from above. No test was found for any of them, and
``signoff/pending`` keeps the item.
