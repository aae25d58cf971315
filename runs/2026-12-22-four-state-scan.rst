Scan shift simulation from X, and the group clock mux fault
===========================================================

The shift simulation of the routed netlist is the hand-over check, and it
had run only in Verilator, from a random two-state start and with stand-in
models for the flops and the clock gate. It now runs in the four-state
simulator with the kit's cell models, so every register, latch and memory
word that no reset reaches starts at X (``make scan-flush-final``, the
testbench unchanged apart from two counts of unknown bits). The unit tests
moved to the same simulator. All runs below are on the release 1.0 routed
netlist, written again from its ECO database.

Shift from X
------------

The testbench enters test mode, loads every chain three times with random
bits and compares every bit that comes out after its own load. The X of
the start state leaves the chains in the first unload, which is not
compared, and any X in a compared bit is a wrong bit. The release netlist
passes::

   chains 702 to 703 flops, 3 loads, 22509 bits checked of 22509 expected, 0 errors, 0 unknown
   unknown in the first unload 2333 bits
   FIGURE scan_toggle_pct 49.8
   SCAN PASS

With the scan input of the 5,000th flop in the file left open, chain 2
gives X in every compared bit (``make scan-flush-final-fails``)::

   CHAIN 2 wrong bits 1407 of 1407
   chains 702 to 703 flops, 3 loads, 22509 bits checked of 22509 expected, 1407 errors, 1407 unknown
   SCAN FAIL

The scan stage's netlist gives the same two results (``make scan-flush`` and
``make scan-flush-fails``).

Group 2 clock mux
-----------------

The mutant of ``u_clock_phase`` that ties ``phase[2]`` to 1 at group 2's
clock mux survived the mutant draw, because the mux passes ``clk`` outside
shift and the RTL testbench cannot see the group clocks. The same fault is
now planted in a copy of the routed netlist: ``scripts/plant_group_mux.tcl`` ties
pin ``A1`` of ``u_clock_phase.g_group[2].u_mux.u_cell`` to 1, and
``make scan-flush-group-mux`` runs the shift on that copy and passes only if
the shift fails on chains 8 to 11 alone. The group's clock rises once as shift
starts and then stays high, so its chains do not shift::

   CHAIN 8 wrong bits 1407 of 1407
   CHAIN 9 wrong bits 693 of 1407
   CHAIN 10 wrong bits 689 of 1407
   CHAIN 11 wrong bits 692 of 1407
   chains 702 to 703 flops, 3 loads, 22509 bits checked of 22509 expected, 3481 errors, 1407 unknown
   SCAN FAIL

Chain 8 ends in flops that no reset reaches (``u_frame.history``) and
unloads X. Chains 9 to 11 end in reset flops and unload a constant 0, which
matches the random bits half the time.

Results
-------

===================================  ===========  ==================  ==========
Run                                  Simulator    Verdict             Time
===================================  ===========  ==================  ==========
shift, release netlist               four-state   SCAN PASS           8 to 11 s
shift, release netlist               Verilator    SCAN PASS           406 s
shift, one scan input open           four-state   SCAN FAIL, chain 2  7 s
shift, group 2 mux phase tied to 1   four-state   SCAN FAIL, 8 to 11  7 s
unit tests, three benches            four-state   3 passed            3 s
unit tests, three benches            Verilator    3 passed            83 s
===================================  ===========  ==================  ==========

Each run used at most three threads on the shared machine. The Verilator
time of the shift is almost all build (400 s). The four-state unit test of
the map bank failed as it should on a copy of ``mdec_map_bank.sv`` whose
forward test ignores the lane (10,935 errors). The map bank's random traffic
differs between the two simulators (31,241 against 31,284 events), and both
pass.

Shift activity
--------------

The shift IR check read the activity file of the Verilator run. The same
file was written by the four-state simulator (``$dumpvars`` over the whole
netlist, every cell's pins included), and ``scripts/shift_ir.tcl`` ran on
both, with the release 1.0 DEF and SPEF::

   shift_ir: 117496 pins (29.4 %) annotated from the VCD, the rest propagated
   shift_ir: shift power 68.61 mW, VDD 4.67 mV 0.389 %, VSS 7.52 mV 0.626 %

   shift_ir: 399413 pins (100.0 %) annotated from the VCD, the rest propagated
   shift_ir: shift power 49.62 mW, VDD 3.17 mV 0.264 %, VSS 4.07 mV 0.339 %

The first pair is the Verilator file and equals the record run. With every
pin annotated the power is 28% lower, so the propagated activity of the
gates whose pins Verilator leaves out was above their simulated one. Both
pass the 2% limit by far. Since the four-state simulator did not fail at
this step, the shift IR check now reads its file, and the Verilator run is
gone; the next record run holds the new figure.

Open
----

Only seed 1 was run. The RTL mutant stays a survivor of the sign-off's
mutant check, which simulates the RTL only.
