Spare cells in release 1.1
==========================

Release 1.1 was laid out anew from the revised RTL, so the spare groups of
the ECO tried on release 1.0 were not in it. The layout now places its own
(``flow/spares.tcl``, run by the placement stage of release 1.1 only), so
that a later fix can change metal alone. Release 1.0 is built without them.

Each of 20 groups holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two
``sg13g2_nor2_2`` and one ``sg13g2_mux2_2``, with their 13 inputs on two
``sg13g2_tielo`` cells (7 and 6, under the kit's fanout limit of 8). A group
starts at the mean place of one unit's cells, engines 2, 6 and so on to 46 in
the engine band and the eight map banks in the bank channels, and the
detailed placer puts it into the nearest free sites after timing repair. The
cells and their tie nets are marked do-not-touch, so later repairs keep them.
No spare flop was placed, because a flop outside the scan chains would break
full scan. ``doc/integration.rst`` (Spare cells) gives the names and places.

First trial
-----------

The first trial also put a group at each of four spine units (ingress, map
controller, frame decoder, report queue). Placement and routing were clean,
but the detailed routing call of the ECO stage stopped with 289 violations,
most of them over the report FIFO's SRAM, 50 um from the report queue's
group, and extraction refused the layout for 77 layout faults, writing no
parasitics (the log lines are in ``tools/README.rst``, Log excerpts).

The spine groups were dropped, leaving the engine band and the bank
channels. The ECO stage now also calls the detailed router up to three more
times while violations are left, each call going on from the wires of the
one before. With 20 groups its first call closed the route, so the repeat
was not exercised. Release 1.0's ECO stage closed its route in one call, so
the repeat leaves that build as it was (not rebuilt here).

Results
-------

Release 1.1 without spares is the record run at ``3e7b4dc``, whose sign-off
figures equal those of ``6612d9b``. With spares is the record run at
``f5b9412`` (``runs/2026-12-22-release-1.1.rst``). A trial of the same
sources in the working tree before it (``signoff run --only
structure,placement,routing,antenna,electrical,slack,clocks``, all seven
passed) gave the same slack, area and wire length.

===============================  ===================  ===================
Figure                           without spares       with spares
===============================  ===================  ===================
spare cells                      0                    180 (1,851 um2)
cell area, sign-off              1,711,130 um2        1,718,600 um2
placed utilization               63.01%               63.04%
setup slack, sign-off            +0.121 ns            +0.092 ns
hold slack, sign-off             +0.071 ns            +0.074 ns
hold cells                       373 (0.19%)          467 (0.22%)
ECO stage, cells for limits      10                   10
router violations, antennas      0, 0                 0, 0
wire length, sign-off            6,903,520 um         6,933,530 um
workload power                   127.6 mW             127.0 mW
worst drop, workload, VSS        0.88%                1.11%
worst drop, capture, VSS         1.75%                1.92%
===============================  ===================  ===================

The worst ``VSS`` drop of the workload moved from one clock buffer at
(869, 601 um) to another at (869, 404 um), in the same column of the bank
channels, after the clock tree was built again on the shifted placement.
Both runs stay under the limits (1.6% at the workload's power, 2% in
capture), but capture now stays within 2% only up to 132.5 MHz, against
145.5 MHz before. The grid there was not changed in this release.

The structure check passes with the spares as they are: their outputs are
left open and read by nothing, and their ties are ordinary tie cells. The
equivalence check of the routed netlist with the revised RTL
(``make eco-equiv``) passed. No spare lies on a timed path, since none
drives a net, so the 29 ps of setup come from the cells that the spares
displaced and from the stages after placement, which then ran on a
slightly different start.
