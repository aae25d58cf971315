Release 1.4: four RTL faults, the CI gate on the routed design, a new layout
===========================================================================

Release 1.3 was checked against the interface document, the integration
notes and the plan, and four faults were found in the RTL and one in CI.
Two of the RTL faults change logic, so release 1.4 is laid out anew from
``rtl/``. The release 1.3 change stage and ``base/`` stay in the tree but
outside the build (``flow/change.mk``, run at ``699fd82``).

Faults and fixes
----------------

Frame count across a generation wrap. The frame decoder restarted an
engine's count only when a bit's 4-bit generation differed from the stored
one. After 16 spawns with no bit in between the two were equal again, and
emitter Y, spawned into the engine that had held emitter X, completed X's
frame with the last 23 bits of it. The generation is gone. The track
manager reports each spawn (``spawn_valid``, ``spawn_engine``), the frame
decoder keeps one mark an engine, and the next bit of that engine to enter
the bit queue carries the mark and restarts the count at 1. A bit queued
before the spawn stays unmarked and ends the old count, and a dropped bit
leaves the mark for the next one. The first version of the mark read
``respawned[bit_engine]``. Its routed netlist left the equivalence check
undecided (CI at ``0bb5a47``, exit 2, the points that differ being bit 64 of
the eight queue entries, the mark). The mark is now an AND-OR over the
engines, which gives 0 for an engine number beyond ``N_ENGINES`` rather
than an unknown, and the routed netlist of ``d11c170`` is proved equal to
the RTL.

Takes held by a status record. ``frame_ready`` was low in a cycle in which
a status record entered the report queue, and a found frame held the work
register until the queue took it, so the next take came a cycle late and
the last bit of a burst met a full bit queue. A found frame is now copied
into a report register (96 flops behind their own clock gate) and waits
there, so takes keep their rule. An assertion checks that a waiting report
is never replaced. Status records enter ahead of marker reports as before.

Latency assertion at reset. Both latency assertions are disabled while the
core reset is asserted. The reset clears ``trk_done`` at once, but the
counts only at the next edge.

Map bank assertion in test mode. The consecutive-read assertion is disabled
in test mode, where a scan load leaves the bank pipeline in states that
operation never makes.

CI. The layout lane printed the slack of each scene after the timing stage
and compared none with zero, and the early sign-off run judged the placed
design, where exceptions and undriven inputs are not judged. ``make
routed-gate`` now fails on a negative setup or hold WNS in any scene, on
router or antenna violations and on a line it cannot read, unless
``signoff/pending`` lists the item, and ``make early`` runs on the stitched,
routed ``eco.def``.

Reset bypass and the crossing check
-----------------------------------

The first record run of release 1.4 (``40fffd8``) failed the crossing
check::

   FAIL  crossings    7 of 8 items passed, 991 s
           fail reset/rst_n: rst_n reaches u_bank[0].u_result_gate.u_cell.GATE, which is no flip-flop, ...

Ten clock gates were named, those of the eight map banks' results and the
configuration's write and drop registers, whose enables take the inverted
core reset. The core reset comes from ``u_reset_sync``, whose test-mode
bypass was written as ``test_mode ? rst_n : released``. Synthesis built it
as an ``a21o`` of ``rst_n`` and ``released`` with a second term, so the port
reset appears in both terms and holding ``test_mode`` at 0 (the case
analysis of func) no longer cuts it off. The check therefore traced the raw
reset into the core. A trial entry of scheme ``other`` for the ten enables
only moved the failure to the registers (``rst_n to u_bank[0].credit_held:
stage 1 of 2 ... must feed one flip-flop of its own clock and nothing
else``), and was dropped. Release 1.3's netlist, from the same RTL, had a
form that the case analysis cut, and passed.

The bypass is now an instantiated ``sg13g2_mux2_2``, which synthesis keeps
whole like the group clock muxes, so in func the core reset is
``released`` alone. The layout was run again from that RTL.

Tests and their failures before the fix
---------------------------------------

Each test was run on the RTL of ``699fd82`` (release 1.3) and fails there.
All pass on release 1.4.

============================  ===================================================================
Test                          First failing line on release 1.3
============================  ===================================================================
bench ``generation``          ``ERROR cycle 5638: report carries ID 8c51e37a of a retired marker``
bench ``takes``               ``ERROR cycle 122188: register 20 reads 3, expected 0 to 0``
bench ``rst_async``           ``Assertion failed in mdec_tb.dut.track_update_in_time`` (the
                              one-bank case, reset in cycle i + 5)
bench ``capture``             ``Assertion failed in mdec_tb.dut.u_bank[4]: mdec_map_bank: reads
                              in consecutive cycles``
unit ``frame_decode``         ``records of engine 5 from bits before and after 16 spawns is 1,
                              expected 0`` (``2026-12-24-frame-count-restart.rst``)
``routed-gate-fails``         ``FAIL layout_slow setup wns -0.100 tns -0.100`` on
                              ``tests/cases/eco_setup_negative.log``
``early-fails``               ``1 of 13 exceptions match no path in any mode`` for a maximum
                              delay from ``test_tdi`` to ``rpt_data[0]``
============================  ===================================================================

The three-bank case for the latency assertion (three events in three banks,
reset in cycle i + 4) did not fail in either simulator: an event issued one
cycle after its acceptance has a cycle of slack, so a reset never meets it
at its deadline. The assertion fires when an event waits a cycle behind an
event of its own bank, and ``rst_async`` covers both cases. The model shared
the generation fault, so it now counts spawns without a wrap. The sign-off's
design check allows 12 bench entries, so the four runs share entries with
``rst``, ``trst``, ``retire`` and ``bits``.

Layout and sign-off
-------------------

The layout runs the same flow from ``rtl/`` with 8 threads, and a clean
checkout rebuilds it to the same DEF (CI at ``34cb0b7`` against the working
build). Flow slack after the timing stage's last extraction, and the
sign-off's:

======================  =================  =================  ==================
Figure                  ``d11c170``        ``5a574f4``        Release 1.3
======================  =================  =================  ==================
flow, layout_slow       +0.127 ns          +0.094 ns          +0.074 ns (1.2.1)
setup
flow, layout_fast hold  +0.074 ns          +0.065 ns          +0.082 ns (1.2.1)
sign-off setup, slow    +0.176 ns          +0.198 ns          +0.181 ns
sign-off hold, fast     +0.073 ns          +0.064 ns          +0.082 ns
hold cells              -                  1.16% (2,640)      0.97% (2,214)
power, workload         -                  91.4 mW            88.1 mW
======================  =================  =================  ==================

The ``d11c170`` and ``5a574f4`` sign-off figures are ``--only
slack,electrical`` runs (``5a574f4`` with crossings too) on the working
build, and the ``5a574f4`` power and hold-cell figures come from the record
run at ``59874fb``, whose layout is the same. The report register, the spawn
marks and a different placement add 3.3 mW to the workload's power (SRAMs
48.3 mW, as before).

The record run (``make signoff SIGNOFF_FLAGS=--record``, clean checkout of
``59874fb``, 8 threads, a CI run beside its first 27 minutes) ended::

   SIGNOFF PASS perdido_mdec: 30 passed; not applicable: frozen, levels, faults, record

with mutants at 28 of 30 and 18 of 20 (survivors 20, 29, 90 and 108),
coverage 99.8% of lines and 99.4% of branches, crossings 8 of 8, and
rebuilt 5 of 5, the committed views and checksums equal to the ones it
built. No release run (``--release``) was made.

Of the project checks that ``make signoff`` ran after the command, every
one passed but capture IR::

   capture_ir: VSS worst drop 29.86 mV (2.489 % of 1.20 V), limit 2.0 %, FAIL
   capture_ir: both rails within 2.0 % up to 112.5 MHz

The 20 pins over 24 mV all lie on one row segment of the spine's channel,
x 2,552 to 2,578 um at y 329 um, among a clock leaf buffer
(``clkbuf_leaf_26__1061_``) and repair buffers. Release 1.3 dropped 1.56% at
140 MHz on its layout. The grid and the capture activity are unchanged, so
the new placement put more switching on a segment that the straps feed
poorly. No layout was tried against it, and the miss stands in
``signoff/pending``. ``make`` stopped at that check, so the four-state check
and the view check were run by hand in the same build afterwards: both
passed (views within 5.8 ps). Shift separation was 8.81 ns slow and 9.50 ns
fast, shift IR 0.25% ``VDD`` and 0.44% ``VSS`` at 55.4 mW, and hold cells
1.16%.

The placement was not the cause. The grid solver's model of the cells cut
that rail segment off its strap (``runs/2026-12-24-capture-ir-model.rst``).
With the checks' rail view the same layout drops 1.96% on ``VSS`` at
140 MHz, and the release run at ``d8d527f`` passed every check.
