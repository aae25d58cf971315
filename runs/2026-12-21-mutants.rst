Mutant check on the flattened RTL
=================================

The mutant check simulates the RTL as Yosys reads it, flattened and written
back as Verilog, with the testbench in Verilator. With no mutant on, that
model failed where the RTL and the synthesized netlist pass. Without any
kept module the run ``spawn`` read 12 engines in use where 47 were expected,
and the workload sent wrong marker reports. Keeping ``mdec_map_bank`` as
written had cured this, and the failure had been put down to a race between
the SRAM model and the capture flops.

Cause
-----

It was no race. The flattened model and the RTL were traced through the run
``spawn``, and every signal of the same name was compared. The first
difference was ``u_bank[2].sram_mask``, which read ``0x0`` in the flattened
model and ``0xffff0000`` in the RTL at the same edge, with ``write_lane`` at 1
in both. The lane mask is built as ``sram_mask[write_lane*16 +: 16] =
16'hffff``. Yosys turns this into a shift cell and writes it back as

.. code-block:: verilog

   assign _04410_ = $signed(_04406_) < 0 ? 16'hffff << - _04406_ : 16'hffff >> _04406_;
   assign _04416_ = _15961_[$signed(_04411_) +: 64];   // _15961_ = 16'hffff, base -16 * lane
   assign _04419_ = _04416_ & _04410_;

Verilator reads the part-select with a negative base as if the base were 0
(``SELRANGE`` warning), so the AND gives zero for lanes 1 to 3 and those
writes are lost. Icarus keeps the in-range bits at their place, as the
language requires, and gives the right mask. A small test module shows the
difference between the two simulators. With the eight part-selects of the
flattened model replaced by all ones, all ten runs passed with no module kept.
The construct exists only in the map banks.

Fix
---

The keep of ``mdec_map_bank`` stays, with this cause as its reason. The
SRAM wrappers are not involved, and no other module needs keeping.
Four survivors then had no test that reached them, so the testbench got two
new phases.

- ``banks``: in every bank a marker shares the bank with eleven slow
  flickering cells, each one word or lane bit away from its cell. An
  address fault merges two entries and the marker loses its frame.
- ``marker``: all engines in use, as pairs of markers of two classes one
  pixel apart. Every marker also gets a stray edge of its own class that
  repeats its polarity one microsecond before the next long edge.

``scripts/run_bench.sh`` did not build, because it named no model for the
SRAMs and the clock mux cells. It now takes the kit's models, as the unit
tests do. All ten runs pass there and in the four-state simulator
(``make bench-sim``).

Results
-------

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
all modules                        22 of 30 (73.3%)    26 of 30 (86.7%)
control logic                      16 of 20 (80%)      16 of 20 (80%)
ten runs, flattened model          6.4 s               10.3 s
one mutant check, 4 threads        687 s               712 s
=================================  ==================  ==================

The second column was measured with the machine under a load of 11, which
slows every run by about a third. The ten runs take 8.2 s in
``scripts/run_bench.sh`` on the RTL.

From the report after the change::

   86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Open
----

Four survivors of the general draw remain. Two are lost resets of registers
that are read only while their valid or in-use bit is set (``cls`` of
engine 12, ``bit_x`` of the track manager). One is a group clock mux input
that only matters in shift, and the RTL has no stitched chain (the chains are stitched in the layout). The last is the
first flop of the test-mode synchronizer without its reset, which shows
only when ``test_trst_n`` pulses low between two edges of ``clk`` while test
mode is on. The bench has no such pulse.

Survivors after the sweep change
--------------------------------

The four survivors above were taken up again with the testbench that models
map time over full width.

The first flop of the test-mode synchronizer (``u_test_sync.meta`` without
its reset) now has a test. The run ``trst`` leaves test mode twice, once by
a ``test_trst_n`` pulse that spans several ``clk`` edges and once by a pulse
that falls and rises between two rising edges. The control register is
cleared either way, so ``evt_ready`` must rise the same number of cycles
after each pulse. Without the reset the short pulse leaves a stale 1 in the
first flop, the second flop takes it at the next edge, and the core reset is
released one cycle later.

The group clock mux input that matters only in shift
(``u_clock_phase.phase[2]`` stuck at 1 at the mux) is still out of reach.
The run ``trst`` now shifts twice in test mode with ``clk`` at 100 MHz and
checks ``scan_phase`` against the phase rule before and after every edge,
but ``scan_phase`` comes from the divider, not from the muxes. A
hierarchical reference to the group clocks cannot stand in the bench,
because the mutant check and the netlist simulations flatten the design and
the mux outputs lose their names there (the flattened model has no signal
named ``gclk``). On the final netlist this fault would stop group 2's
chains from shifting, which ``scripts/scan_flush.sh`` checks, but no
mutated netlist was run through it.

Registers that no port sequence can see
---------------------------------------

``u_engines.u_engine[12].cls`` holds the emitter class of engine 12. It is
written only on the engine's state clock, by a spawn in the same edge that
sets ``in_use``, and an update keeps it. Every reader is gated by ``in_use``:
the match test, the merge test and the commit gather, which needs a commit
and so an engine in use. Without its reset the register keeps the class of
the engine's last marker through ``rst_n`` or a test-mode exit, while
``in_use`` is cleared. The next spawn loads the event's class in the edge
that sets ``in_use`` again, so no reader ever sees the stale value.

``u_engines.u_manager.bit_x`` is the x position of the bit record. It loads
``commit_x`` at every ``clk`` edge, with no enable, and the frame decoder
reads it only together with ``bit_valid``, which is reset. During reset
``commit_x`` is 0, because every engine's commit flag is reset, so the first
edge clears ``bit_x`` as the reset would have. A stale value before that
edge is never pushed into the bit queue.

In test mode the functional ports are not specified and the RTL has no
chain, so shift and capture cannot show either register. No port sequence
tells these two mutants apart from the design.

To back this up, both resets were removed from a copy of the RTL (``cls`` in
every engine), and all twelve runs were made in the four-state simulator,
where the two registers start unknown. Every log was the same as with the
resets, line for line, so no record, register read or ``evt_ready`` cycle
changed and no unknown reached a port. That copy was the RTL before the sweep, so the runs
that meet a sweep hold failed there in both versions alike.

The two new checks of ``trst`` were each seen to fail on a bad copy of the
RTL. With the reset of the first synchronizer flop removed (in every
``mdec_sync``), ``evt_ready`` rose 2,057 cycles after the long test reset
and 2,051 after the short one, against 2,049 for both with the reset. With
phase 2 of the divider fed from phase 0 instead of phase 1, the first error
was::

   ERROR cycle 7629: scan_phase 0111 after shift edge 2, expected 0011

Mutant draw on the sweep RTL
----------------------------

The mutants are drawn from the RTL, so the sweep change gave a new draw. The
whole sign-off run at ``23d75d6`` (the record run) and the CI run of the same
commit both gave 26 of 30 (86.7%) in the general draw, with one more proved
equivalent, and 15 of 20 (75%) in the control draw. The survivors:

=====================================================  ===========================================
Mutant                                                 Outcome
=====================================================  ===========================================
``u_engine[12].cls`` never reset                       no port sequence sees it (above)
``u_manager.bit_x`` never reset                        no port sequence sees it (above)
group 2 clock mux, ``phase[2]`` stuck at 1             still a survivor (above)
map controller, normal-rate sweep credit stuck at 1    still a survivor, see below
frame decoder's ``frame_ready`` stuck high             now caught by run ``bits``
ingress, jump test against the stream time, upper      now caught by run ``wrap``
bits taken as equal
``u_engine[38]`` generation bit 3 inverted at spawn    no port sequence sees it, see below
config, bit 7 of window 5's longest never written      now caught by run ``config``
``u_engine[30].merge_pending`` never reset             no port sequence sees it, see below
=====================================================  ===========================================

Three tests were added after the record run (``de7881b`` and ``5a95e40``).
Run ``config`` writes every bit of every emitter window both ways and reads
it back. Run ``wrap`` steps back in time across a time-base boundary with the
time-base word issued well ahead, so that the event meets the stream time
alone and its low time bits lie above those of the stream time. Run ``bits``
lets 24 markers finish three frames each while a register read goes in at
every other stream time, so that status records meet marker reports in the
same cycle. Each was run against a copy of the RTL with the mutant made by
hand and failed there (``register 05 reads 5376607, expected 5900895``,
``evt_ready 1 ... during the hold after the jump``, ``status record of
register 25 after 8 marker reports, expected 9``).

``u_engine[38]``'s generation with bit 3 inverted at each spawn runs 0, 9, 2,
11, 4 and so on, so it still differs from the one before at every spawn and
repeats after 16 spawns, as the true count does. The generation never leaves
the block, and the frame decoder only compares it with the stored one, so no
port sequence sees the change.

``merge_pending`` loads ``commit_q`` at every edge, and ``commit_q`` is reset.
Without its own reset it holds a stale value only during the reset and the
first cycle after it, when the engine is free and ``merge_close`` is low, so
nothing reads it.

The normal-rate sweep credit stuck at 1 gives every bank a credit in every
cycle, also during the map clear. The sweep then runs ahead of the clear: it
reads words that the clear has not yet written and rewrites only lanes whose
stored time looks 16,384 us old, and the clear overwrites them later. After
the clear its passes are just shorter, which only changes when the pass rule
holds ``evt_ready``. The bench allows such a hold but cannot require it, so
the mutant survives. A test could require the hold where the stream time runs
12,288 us ahead within less than one pass of 4,096 cycles; it is not written.
