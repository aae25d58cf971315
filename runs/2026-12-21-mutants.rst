Mutant check on the flattened RTL
=================================

The mutant check simulates the RTL as Yosys reads it, flattened and written
back as Verilog, with the testbench in Verilator. With no mutant on, that
model failed where the RTL and the synthesized netlist pass. Without any
kept module the run ``spawn`` read 12 engines in use where 47 were expected,
and the workload sent wrong marker reports. Keeping ``mdec_map_bank`` as
written had cured this, and we had put it down to a race between the SRAM
model and the capture flops.

Cause
-----

It was no race. We traced the flattened model and the RTL through the run
``spawn`` and compared every signal of the same name. The first difference
was ``u_bank[2].sram_mask``, which read ``0x0`` in the flattened model and
``0xffff0000`` in the RTL at the same edge, with ``write_lane`` at 1 in both.
The lane mask is built as ``sram_mask[write_lane*16 +: 16] = 16'hffff``.
Yosys turns this into a shift cell and writes it back as

.. code-block:: verilog

   assign _04410_ = $signed(_04406_) < 0 ? 16'hffff << - _04406_ : 16'hffff >> _04406_;
   assign _04416_ = _15961_[$signed(_04411_) +: 64];   // _15961_ = 16'hffff, base -16 * lane
   assign _04419_ = _04416_ & _04410_;

Verilator reads the part-select with a negative base as if the base were 0
(``SELRANGE`` warning), so the AND gives zero for lanes 1 to 3 and those
writes are lost. Icarus keeps the in-range bits at their place, as the
language requires, and gives the right mask. A small test module shows the
difference between the two simulators. When we replaced the eight part-selects of
the flattened model by all ones, all ten runs passed with no module kept.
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
