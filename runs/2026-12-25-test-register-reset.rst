Test register: tms_last without its reset
=========================================

The fault: ``rtl/mdec_test_ctrl.sv`` line 18, ``tms_last <= 1'b0;`` in the
reset branch of the test control register, deleted. ``tms_last`` then keeps
its value through ``test_trst_n``. Every bench run and every CI step passed
on it, so the reset of that flop had no test.

When it shows
-------------

The interface document says that ``test_trst_n`` clears the shift and
control registers and that the next rising edge with ``test_tms`` high
loads. ``tms_last`` decides between a load (``test_tms`` high after low) and
a shift. Without its reset the fault shows at the ports only when

- ``tms_last`` is 1 at the reset, that is the reset comes in the middle of a
  shift, and
- ``test_tms`` is high at the first rising edge after the reset, and
- the bit on ``test_tdi`` at that edge differs from the bit 0 of the cleared
  control register, so that shifting it in differs from loading 00.

Every earlier shift of the bench followed a reset with ``test_tms`` low, and
the first shift after power-on sent a value with bit 0 at 0, so the load and
the shift gave the same read.

Bench change
------------

The ``trst`` run, after it has written ``FE`` and read it back, starts a
shift (load and two shift edges), pulses ``test_trst_n`` low between two
``test_tck`` edges with ``test_tms`` held high, and goes on shifting with
``test_tdi`` at 1 for the first edge and 0 after it. The read must be 00,
the cleared control register, and the next shift must read 00 again.

Runs (simulator, seed 1, ``tools/poppy_bench.sh trst``; Verilator,
``scripts/run_bench.sh trst``):

==============================================  ==================================================
RTL and bench                                   Result
==============================================  ==================================================
``rtl/`` with the bench before this change      pass (both simulators)
the fault with the bench before this change     pass (both simulators)
``rtl/`` with the bench now                     pass (both simulators)
the fault with the bench now                    ``ERROR cycle 5323: test register read 80 after a
                                                test reset in mid-shift, expected 00`` (both)
==============================================  ==================================================

``make bench-trst-fails`` makes the fault in a copy of ``rtl/`` and
requires the ``trst`` run to fail with that message; CI runs it. No RTL
changed.
