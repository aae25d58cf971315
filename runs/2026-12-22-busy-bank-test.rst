Pass rule after a busy bank
===========================

The mutant check drew one mutant that the tests did not catch and that the
bank mutants record called unobservable: the normal-rate sweep credit of
``u_map_ctrl`` stuck at 1 for bank 1 alone. That bank then reads a sweep word
in every free cycle, at most one in three cycles, and waits for the pass end.
The record argued that where traffic left bank 1 short of free cycles its
passes would only end sooner, which shortens holds. That missed the other
side. A pass that ends sooner also moves up the stream time at which the
next pass starts, and the pass rule compares the next event with the start
of the last completed pass. An event that the design must hold can then
pass unheld.

Test
----

The specification gave the sweep rate as one word of each bank every 8
cycles in traffic. ``doc/interface.rst`` (Throughput) now also says that a
bank reads a sweep word only in a cycle in which it serves no event, that a
credit it cannot use before the next one comes is lost, and that a bank
taking an event every two cycles reads none, so the pass is longer by about
that time.

Run ``wrap`` gains a phase built on that rule. A jump starts a forced pass,
and the pass after it starts at the jump's time as ``evt_ready`` rises. The
next 1,000 events all go to bank 1, one every two cycles, 2 us apart, so
bank 1 has no free cycle for about 2,000 cycles. About 5,000 cycles after the
forced pass, two events step the stream time up by 4,000 us each, and about
9,000 cycles after it one more event steps it up by 4,000 us again, to
14,000 us past the jump's time. The pass that bank 1 held back cannot end
before about 6,100 cycles, nor the one after it before about 10,100, so the
last completed pass still started at the jump's time and the last event
must be held. With the mutant, the two passes end at about 4,100 and 8,200
cycles, the last completed one started 2,000 us after the jump, and the
event is 288 us short of the pass rule's reach.

The pass ends were read from a copy of the RTL with a display on
``pass_end`` and ``sweep_force``, run with seed 11 (cycles after the
forced pass ended):

=======================  ===========  ================
Pass end                 RTL          credit stuck at 1
=======================  ===========  ================
pass after the jump      6,091        4,102
next pass                9,602        8,202
=======================  ===========  ================

In the RTL the second pass ends at 9,602 rather than about 10,100, because
the hold from the last event speeds the sweep up to one word in 4 cycles.

Results
-------

A copy of the RTL with bank 1's normal-rate credit stuck at 1 (and the rest
of the RTL as it is) fails run ``wrap``::

   ERROR cycle 225329: stimulus: holds by the pass rule after a busy bank is 0, expected 1 to 1

and the RTL passes all twelve runs, in Verilator and in the four-state
simulator (``make bench-sim``). ``make function`` on 8 threads at this
change::

   PASS  mutants      2 of 2 items passed, 500 s
   90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

In that run the check set ``cls`` of engine 12 aside by its own rule and
drew another mutant, which was caught. Where it keeps that mutant as a
survivor, as in the earlier runs, the score is 26 of 30, still at the bar.
The pending row of the mutant check is removed.

Open
----

Three survivors stay, each argued in the records named by the README and
none settled by a proof: ``bit_x`` of the track manager without its reset,
bank 2's clear term in ``port_free`` and engine 37's ``edge_short`` stuck
at 1. The phase was run with seed 11 only. No netlist has run it outside
the sign-off command's gate-level runs.
