Mutants in the map banks
========================

Until this change the mutant check simulated ``mdec_map_bank`` as written,
with no mutant inside. Its lane write mask,
``sram_mask[write_lane*16 +: 16] = 16'hffff``, reached the flattened model
as a part-select with a negative base, which Verilator reads without its
offset, so every write to lanes 1 to 3 was lost there
(``2026-12-21-mutants.rst``). The eight banks hold most of the map logic, and
none of it was ever mutated.

Fix
---

The mask is now a case on ``write_lane`` with one constant for each lane.
Nothing else in the bank changed.

The rewritten bank was proved equal to the old one at the unit level. The new
bank was synthesized alone with the settings of the block's synthesis
(registers kept by name, same polarity), and the equivalence check compared
that netlist with the old bank's RTL, register by register from the first
cycle, with the two SRAMs compared at their pins. It passed in 6 s, and so
did the same netlist against the new RTL. A copy of the new bank with lane
2's mask put on lane 3 failed the same proof.

With no module kept, all twelve runs pass on the flattened model, so the keep
of ``mdec_map_bank`` is gone from the sign-off configuration.

Survivors in the banks
----------------------

The first draw with the banks in put eight mutants into them, five in the
general draw and three in the control draw, and three of the five
survived:

==========================================================  ===================================
Mutant                                                      Outcome
==========================================================  ===================================
``u_bank[3]``: ``skip_lane == 2'(l)`` inverted (lane 1)     caught by run ``wrap``
``u_bank[7]``: ``stab[3]`` stuck at 1 in ``stab == 4'd15``  caught by run ``banks``
``u_bank[2]``: ``clr`` stuck at 0 in ``port_free``          no port sequence sees it (below)
==========================================================  ===================================

The skip mutant leaves lane 1 of the jump's word alone in the forced pass
and rewrites the jump's own entry when that lies in lane 1. Run ``wrap`` now
makes a jump in every bank. The three other lanes of one word get an edge,
and 32,818 us later the jump lands in lane 0 of that word. 50 us after the
jump the three lanes see their opposite edge. Over full time the interval is
out of range, but in 15 bits it is 100 us, so a lane that the forced pass
missed gives a valid interval, which classifies at once in this run and
starts an engine. 100 us after the jump lane 0 sees its own opposite edge,
which must start an engine. The engine count is read after each of the two
steps.

The stability mutant lets a count of 7 jump to 15. Run ``banks`` now sets
the stability needed for classification to 12 and toggles a lamp in every
bank 12 times, which takes its entry to stability 10. No engine may start,
and the engine count is read at the end.

``clr`` only holds the sweep off the port while the maps are cleared. No
credit is handed out during the clear, and ``credit_held`` is reset with the
clear counter by the same core reset, so ``sweep_read`` and ``sweep_write``
are low in every cycle in which ``clr`` can be high. The first credit comes
after the last clear write. Without the term the bank behaves
the same in every state reachable from reset. The proof in the mutant check
did not settle it.

Each new phase was seen to fail on a copy of the RTL with its mutant made by
hand in all eight banks, and passes on the RTL as it is:

==================================================  ==========================================
Copy                                                First error
==================================================  ==========================================
skip compare inverted for lane 1                    ``register 25 reads 1, expected 0 to 0``
skip compare inverted for every lane                ``register 25 reads 1, expected 0 to 0``
``stab_up`` with bit 3 of ``stab`` taken as 1       ``register 25 reads 8, expected 0 to 0``
==================================================  ==========================================

Normal-rate sweep credit
------------------------

``2026-12-21-mutants.rst`` proposed a test for the credit of
``u_map_ctrl`` stuck at 1: require the pass rule's hold where the stream time
runs 12,288 us ahead within less than one pass. The model now requires that
hold. After an event whose full time is 12,288 us or more past the stream
time of 4,032 cycles before (one pass of 4,096 less a margin), with no hold of
either kind in that time, ``evt_ready`` must be low in the next cycle. A pass
takes at least 4,096 cycles while nothing holds ``evt_ready``, so the last
completed pass started before then. Run ``wrap`` now steps the stream time
up by 4,095 us three times after a long silence and sends an event 3 us past
12,288 us ahead, 3,900 cycles later. With the credit stuck at 1 in every bank,
each bank sweeps on every free port cycle, a pass has ended since the steps,
and the copy of the RTL failed with::

   evt_ready 1 in cycle 192340, after the event of 1028296 us accepted in
   cycle 192339, 12,288 us or more past 1016008 us a pass before

The mutant that the check draws is narrower, though. The loop over the banks
is unrolled, and the mutant sticks only bank 1's credit at 1. A pass ends
when every bank has swept its last word, and the other seven still take one
word every 8 cycles, so the pass keeps its 4,096 cycles and the test cannot
see it. Bank 1 then sweeps on every free port cycle and waits for the pass
end. During the map clear it sweeps too. Counting cycles in the RTL (not
simulated), each of its reads comes one cycle after the clear of that word,
so it reads zeros and writes nothing. It still visits every word once
in every pass, while the stream time is at or after the pass start, so the
times that it rewrites stay out of reach of any valid interval. Where traffic
leaves bank 1 short of free cycles, its passes end sooner than in the RTL,
which only shortens holds that the specification bounds from above. No
test derived from the specification can tell it apart, and it stays a
survivor.

Results
-------

=================================  =================  ==================  ==================
Figure                             banks kept         banks drawn, first  banks drawn, now
=================================  =================  ==================  ==================
all modules                        26 of 30 (86.7%)   22 of 30 (73.3%)    24 of 30 (80%)
control logic                      18 of 20 (90%)     18 of 20 (90%)      18 of 20 (90%)
mutants in the banks               none               8                   8
twelve runs, flattened model       16.3 s             18.2 s              16.6 s
one mutant check, 4 threads        785 s              969 s               918 s
=================================  =================  ==================  ==================

The first column is the RTL before this change with its keep, the second the
first draw with the banks in, before the two bank tests. The draw does not
depend on the testbench, so the last two columns have the same mutants. The
machine ran under a load of 7 to 10 throughout. From the last report::

   80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

All twelve runs pass on the RTL in Verilator (``scripts/run_bench.sh``, 25 s
with the machine loaded) and in the four-state simulator (``make bench-sim``).
The new cases in ``tests/cases/mdec_model_test.sv`` check the required hold
against hand-worked cycles, and fail on a copy of the model that never
requires it.

Open
----

The general draw now misses its bar of 85% by one mutant, with six
survivors. Besides the clear term and the bank 1 credit above, they are
those of ``2026-12-21-mutants.rst``: ``cls`` of engine 12 and ``bit_x`` of
the track manager without their resets, which no port sequence sees, and the
group 2 clock mux input, which only shows in shift. The sixth is
``edge_short`` of engine 37 stuck at 1, which the run with the banks kept
proved equivalent and replaced, but which was not settled in either run with
the banks drawn. Against that run the clear term and ``edge_short`` are the
two more survivors.

The draw put eight of its fifty mutants into the banks. A draw confined to
the banks, with every other module kept, was not run. No netlist was run
with the new tests, and only seed 1 was used. The older cases of
``tests/cases/mdec_model_test.sv`` (the slicer and the frame decoder) do not
match the model as it stands, and no script runs that file.
