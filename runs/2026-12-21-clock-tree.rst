Clock trees, early SRAM clock and repair at both corners
========================================================

The tree stage (``flow/cts.tcl``) reads the scan database and builds one
tree behind each group mux, all four balanced from the ``clk`` root, and a
small tree on ``test_tck``. Leaves drive eight pins at most, which is the
kit's fanout limit. It then reads the layout constraints again with the tree
built and repairs setup and hold with the slow and fast Liberty of the cells
and SRAMs loaded. The router stage (``flow/route.tcl``) took the same
database to a routed DEF, and its figures are given below because they
decided the setup margin of the tree stage. On 6 threads the tree stage
took 1 min 49 s and the router stage 12 min, most of it in the repair rounds
on extracted wires.

Early SRAM clock
----------------

Each of the 20 SRAM clock pins gets a pin latency of -1.0 ns before the tree
is built, and the tree builder builds that latency as skew. So the registers
are the sinks that get the extra levels, and the SRAM pins keep the upper
part of their group's tree. This was chosen over connecting the pins to an
upper buffer by hand after the tree, because the builder then balances the
rest of the tree around the SRAMs itself and later repairs see an ordinary
tree. The early amount is made of buffer and wire delay, so it follows the
corner as the SRAM hold requirement does.

The reset synchronizer sits at the clock root and its release reaches every
register of the strip through a long buffer tree, so its two flops are built
0.6 ns early in the same way. The divider and the four muxes are moved beside
the ``clk`` pin before the tree, as the plan places them (placement had left
them 2 mm to the west).

From ``build/flow/cts.log``::

  cts: slow registers at 2.400 ns, 2.360 to 2.431 ns (skew 0.071 ns), SRAM clocks early by 0.975 to 1.040 ns
  cts: fast registers at 1.154 ns, 1.095 to 1.203 ns (skew 0.108 ns), SRAM clocks early by 0.402 to 0.470 ns

The tree of ``clk`` has 2,247 buffers, 7 to 17 levels deep, and the tree of
``test_tck`` has 4.
The skew figure spans the registers behind the four group muxes at their
rising edge, midway between early and late arrival. The clock root, the
synchronizers, the clock gates and the SRAMs are left out of it.

The table gives the SRAM figures after the tree on placement estimates, and
after routing on extracted wires in functional mode.

====================================  ===========  ===========  ============  ============
SRAM figure (estimate, ns)            tree, slow   tree, fast   routed, slow  routed, fast
====================================  ===========  ===========  ============  ============
clocked ahead of the register mean    0.98-1.04    0.40-0.47    0.98-1.07     0.41-0.46
worst hold slack at an SRAM input     +0.29        +0.08        +0.39         +0.14
worst read slack through A_DOUT       +0.74        +5.06        +0.47         +4.92
====================================  ===========  ===========  ============  ============

The worst hold is at the ``A_DIN`` pins of ``u_frame.u_hist[0]``, fed from
``u_frame.history``. At the tree stage the worst read runs from
``u_bank[3].u_period`` into ``period_word2[53]``, and after routing from
``u_frame.u_hist`` through the history logic into ``u_frame.history[32]``.
All of these rest on the kit's abstract SRAM timing model, so they are
estimates. The plan expected about 0.43 ns early at fast and +0.06 ns of
hold margin before wire there, and the run gave 0.40 to 0.47 ns and +0.08 ns.

What went wrong on the way
--------------------------

The first tree on the placed database came out at -1.47 ns of setup after
the tree and the repair was taken back. The tree builder had legalized its
buffers into the 22 um of rows between ``u_hist[0]`` and its partner, and
pushed ``u_frame`` cells out of that channel::

  u_frame._2882_ moved from (2164.3, 748.4) to (2171.0, 865.6) um
  u_frame._2925_/X (sg13g2_xor2_1) 0.16 pF, slew 2.12 ns, delay 1.71 ns

With Metal2 to Metal5 as the estimate's layers, nothing crosses an SRAM from
north to south, so those wires were priced around the macro rows. The tree
and router stages now use Metal2 to TopMetal1, which the plan allows, and
setup after the tree went to +0.015 ns on the same input.

The repair also took its own changes back, because full timing found them
worse, whenever it could resize or rebuild the clock gates and the root
cells. These are now kept untouched, with the group muxes that the
constraints find by cell.

The routed broadcast wires of the engine band came out 0.4 to 0.7 ns worse
than their placement estimate (-0.647 ns extracted, against +0.070 ns after
the tree). Repairing again on the global routes made it worse in three of
four tries (-0.369 to -1.592 ns in one), so that step was dropped. The tree
stage now repairs setup with 0.4 ns in hand, and the router stage runs the
router's own repair on extracted wires.

The layout constraints leave the scan ports out, so the tree stage never
saw their hold in shift mode (``scan_in[0]`` into
``u_bank[0].last_word2[5]``, -0.45 ns at slow). The router stage times the
layout and shift modes at both corners and repairs hold in all four.

In shift, group 1 arrived about 0.55 ns after its neighbours. Each divider
flop also drove its ``scan_phase`` pin on the west edge through 3.3 mm of
unbuffered wire, and phase 1 carried the most. A buffer beside each flop
now takes that wire. From ``scripts/shift_separation.tcl`` on the routed
DEF, derates included and without credit for the common root::

  before  ok   shift slow (extracted): smallest separation 8.278 ns, groups 1 rise, 0 fall, target 8.0 ns
  after   ok   shift slow (extracted): smallest separation 9.271 ns, groups 1 rise, 2 rise, target 8.0 ns
  after   ok   shift fast (extracted): smallest separation 9.649 ns, groups 1 fall, 2 fall, target 8.0 ns

With group 1 forced 6 ns late the same script reports 3.328 ns and fails, as
it must.

Before and after
----------------

===========================  ================  ================
Figure                       first tree        final
===========================  ================  ================
input                        placed database   scan database
estimate layers              Metal2-Metal5     Metal2-TopMetal1
clock buffers                2274              2247
register mean latency, slow  2.42 ns           2.40 ns
setup after the tree, slow   -1.467 ns         +0.528 ns
setup routed, slow           not routed        +0.090 ns
hold cells after routing     not routed        230, 0.14% of area
===========================  ================  ================

The hold cells are counted by ``scripts/check_hold_buffers.tcl`` on the
routed DEF::

  ok   230 hold cells, 2283 um2 of 1631233 um2 standard-cell area (0.14%, limit 2.0%)

Slack by mode
-------------

Each mode at each corner in a session of its own (``scripts/mode_timing.tcl``),
after the tree on placement estimates and after routing on extracted wires.
The extraction uses the one model of the kit's rules at both corners.

=======  ======  =================  =================  =================  =================
Mode     Corner  WNS tree (ns)      hold tree (ns)     WNS routed (ns)    hold routed (ns)
=======  ======  =================  =================  =================  =================
func     slow    +0.570             +0.228             +0.111             +0.238
func     fast    +2.635             +0.053             +2.647             +0.070
capture  slow    +0.528             +0.228             +0.090             +0.238
capture  fast    +2.635             +0.053             +2.647             +0.070
shift    slow    +1.178             -0.169             +0.893             +0.238
shift    fast    +4.740             -0.115             +4.758             +0.070
=======  ======  =================  =================  =================  =================

TNS is 0 wherever WNS is positive. The shift hold misses after the tree are
the scan ports above, which the router stage mends.

Not checked
-----------

The sign-off command was not run on this layout. Timing used one extraction
model, not the sign-off corners' maximum and minimum RC, and the clock-pin
slew at the typical corner was not measured. The global route still ends
with an overflow of 8 tracks in 8 gcells, in the spine between ``u_hist[1]``
and ``u_fifo[1]`` and at the pin edges of those partner SRAMs. The detailed
route absorbed it and left no violation, but the global route is not clean.
