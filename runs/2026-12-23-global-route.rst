Global route without overflow
=============================

Release 1.2 (``b2c44b4``) started detailed routing from a global route
with 10 tracks of overflow in 10 gcells: single Metal2 edges, each one
track over its adjusted capacity, with free tracks left. Detailed routing
ended clean, but the requirement is a global route with none. This record
gives where the overflow was, why, what was tried, and the change that
removed it. All runs used 8 threads unless a line says otherwise.

Where
-----

Every one of the 10 edges lay under a TopMetal1 strap:

==========================  =========  ==========================
Gcell (x, y, um)            Capacity   Strap over it (x, um)
==========================  =========  ==========================
439.2, 727.2                5          VSS 440.88 to 450.88
842.4, 813.6                4          VSS column, 843.16 to 849.16
1,195.2, 1,029.6            6          VSS 1,196.88 to 1,206.88
1,353.6, 1,072.8            8          VSS 1,348.08 to 1,358.08
2,138.4, 748.8              11         VDD 2,141.88 to 2,151.88
2,858.4, 727.2              6          VSS 2,860.08 to 2,870.08
2,980.8, 1,130.4            14         VDD 2,973.48 to 2,983.48
3,009.6, 1,116.0            6          VSS 3,011.28 to 3,021.28
3,160.8, 727.2              5          VSS 3,162.48 to 3,172.48
4,068.0, 1,072.8            6          VSS 4,069.68 to 4,079.68
==========================  =========  ==========================

The gcells are 7.2 um square; "capacity" is the Metal2 tracks that the
router allowed across the edge after the 45% adjustment, and each edge
carried one more. They are spread over the bank channel, the band and
its edge, with no pattern but the straps.

Why
---

Each Metal1 rail met each strap of its net through a via stack from Via1
to TopVia1, one row of 24 cuts (11 on TopVia1) across the strap's full
10 um. The stack's pads
on Metal2 to Metal5 are 10 um long at every rail of the strap's net, one
row in two, so no vertical Metal2 or Metal4 track under a strap could pass
from one row to the next. With a ``VDD`` and a ``VSS`` strap every 75.6 um,
that is 26% of the vertical tracks of Metal2 and Metal4 over the whole die.
The router's resource table gave Metal2 963,325 tracks before adjustment
and Metal4 950,800.

What was tried on release 1.2's layout
--------------------------------------

The route stage's input was written again after its hold repair, and its
global route was run alone, in one session a variant, with the stage's
timing scenes unless the line says otherwise (three to eight threads; the
stage's own variant gave the same result at four and at eight). The first line reproduces the stage: the
report it wrote has the SHA-256 that the stage's log gives for its own.

==================================================  ===============  =====================
Global route of release 1.2's routing input          Overflow         Setup at global route
==================================================  ===============  =====================
as in the route stage                               10 in 10 gcells  +0.430 ns
100 rounds of negotiation in place of 50            10 in 10         -
upper layers kept on their tracks (below)           1 in 1           +0.504 ns
the same with 100 or 200 rounds                     1 in 1           -
one scene of the layout constraints, no shift       1 in 1           -
no timing weights (critical nets 0%)                0                +0.148 ns
1 or 2 sites of padding on the cells of each        1 to 2, moving   -
over-full gcell and its neighbours, legalized,      between gcells
three rounds, full or incremental route
==================================================  ===============  =====================

The router ends once every edge left over has free tracks, so more
rounds change nothing. In the stage's own run it gave up its first
negotiation at round 8 and started again with upper layers routed off
their tracks, a fall-back for an over-full die, which ended at 10
(``tools/README.rst``, log excerpts). Keeping the upper layers on their
tracks left one edge, again under a ``VSS`` strap (3,312, 1,101.6 um).
Routing without timing weights reached zero at a cost of 0.28 ns of setup.
Padding moved the overflow from one strap to the next. None of these
touches the cause, so none was kept.

The change
----------

First the via stacks were held to 8 columns of cuts (3.2 um of pad) in the
middle of the strap (``add_pdn_connect -max_columns``), with the straps
as they were. The router's Metal2 grew to 1,145,952 tracks and Metal4 to
1,133,427, the first routes' overflow fell from 37,491 to 11,385 tracks,
and the global route ended with none. Detailed routing was clean, and a
partial sign-off (slack, electrical, clocks, power, ir, routing) passed
with setup +0.125 ns, hold +0.074 ns and 88.3 mW.

But capture at 50% toggle, 140 MHz (``make capture-ir``), went to 2.073%
on ``VDD`` (limit 2%) and 1.955% on ``VSS``, against 1.533% and 1.744% in
release 1.2. The worst ``VDD`` pin was a bank 3 clock buffer among read
data buffers in the spine (2,637.8, 325.6 um), under a ``VSS`` strap and
halfway between two ``VDD`` straps 75.6 um apart. The placement had
changed with the router's capacity, since placement reads routing
congestion. To tell the stacks from the placement, the supply nets of
release 1.2's layout were put into this layout's DEF in place of its own:
with full-width stacks the same placement gave 2.050% on ``VDD`` and
1.705% on ``VSS``. So the ``VDD`` miss came from where that cluster
landed, 37.8 um from the straps of its rail, and the narrow stacks cost
about 3 mV at the worst ``VSS`` pin.

The straps were then made 5 um wide at a pitch of 37.8 um for each pair:
the same TopMetal1 area, with half the rail between two straps of a net,
and each stack carrying the current of half the rail. Under each 5 um
strap the 8 columns of Via1 to Via4 make pads 3.2 um wide on Metal2 to
Metal4, so about a third of the strap's width is left to vertical routes
(none before), and the pads take 17% of the vertical tracks instead of
26%. The router's Metal2 is 1,048,719
tracks (9% more than release 1.2) and Metal4 1,036,194. The ``VSS`` tap
sites follow the straps (``doc/integration.rst``, Supply), and the sign-off
sources with them. Fewer macro columns lack a regular strap, so the
floorplan adds two column straps instead of four.

==========================================  ================  ================  ================
Layout                                      Release 1.2       8-column stacks   5 um straps at
                                                                                37.8 um, 8
                                                                                columns
==========================================  ================  ================  ================
Metal2 tracks in the router (before         963,325           1,145,952         1,048,719
adjustment)
Overflow of the first routes                37,491 tracks     11,385            16,758
Global route overflow                       10 in 10 gcells   0                 0
Placement WNS (slow)                        -0.208 ns         -0.198 ns         -0.205 ns
Tree stage setup WNS (slow)                 +0.535 ns         -0.417 ns         +0.318 ns
Route stage, extracted, setup (slow)        +0.032 ns         +0.087 ns         +0.043 ns
Timing stage, extracted, setup (slow)       +0.060 ns         +0.062 ns         +0.074 ns
Capture IR at 140 MHz, ``VDD`` / ``VSS``    1.533% / 1.744%   2.073% / 1.955%   1.043% / 1.557%
Capture, within 2% up to                    160.5 MHz         135.0 MHz         179.5 MHz
Shift IR, ``VDD`` / ``VSS``                 0.28% / 0.30%     -                 0.178% / 0.282%
Partial sign-off: setup, hold (fast)        +0.176, +0.075    +0.125, +0.074    +0.181, +0.082
Partial sign-off: power, workload IR        89.0 mW,          88.3 mW,          88.1 mW,
                                            0.31% / 0.39%     0.36% / 0.38%     0.28% / 0.42%
Routed wire length                          7.53 m            7.40 m            7.49 m
==========================================  ================  ================  ================

The release 1.2 column is its record run and project checks. The other
two are this work's builds: the route and timing stage logs,
``make capture-ir`` and ``make shift-ir`` on the timing stage's output,
and ``signoff run --only slack,electrical,clocks,power,ir,routing``. The
tree stage's -0.417 ns in the middle column is a recovery check from the
test synchronizer to a bank's write flag through a long buffer chain,
which the route stage repaired. The partial sign-off of the middle column
ran with release 1.2's tap sites, which were still right for its straps;
that of the last column with its own.

Capture's worst ``VDD`` pin on the new grid is a bank 0 clock buffer
(``clkbuf_2_0__f_u_bank_0___0129_``, 1,531.4, 287.8 um) at 12.5 mV, and
its worst ``VSS`` pin a bank 3 cell at (3,089.7, 267.7 um) at 18.7 mV.

The route stage now stops
-------------------------

``flow/route.tcl`` reads the global route's congestion report with
``scripts/global_overflow.tcl`` and stops before antennas and detailed
routing when any edge is over capacity. Run on release 1.2's tree stage
database (``FLOW_DIR`` set to a copy), the stage ended with::

   route: global route overflow 10 tracks in 10 gcells
   Error: route.tcl, 63 route: global route left 10 tracks of overflow in 10 gcells (build/exp/old_route/route_congestion.rpt)

``make global-overflow-fails`` holds the reader to release 1.2's report
(``tests/fixtures/route_congestion_1_2.rpt``, 10 tracks in 10 gcells,
exit 1), to a report with an entry cut short
(``tests/cases/route_congestion_cut.rpt``, exit 2) and to no report (no
overflow, exit 0).

What is left
------------

The repairs after detailed routing (the route stage's repair on extracted
wires and the timing stage) reroute the nets they touch with incremental
global routes of their own. On the new layout these report 1 track in 1
gcell and 3 tracks in 3 gcells (release 1.2: 10 in 10 and 28 in 27), each
with free tracks, and the detailed routes after them end with no
violation. The stop above does not cover them, since they run inside the
repair command.

Record run
----------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of ``a63b26a`` (the grid change, the stop on overflow, and the
views and pictures of this layout) took 71 minutes and ended::

   SIGNOFF PASS perdido_mdec: 30 passed; not applicable: frozen, levels, faults, record

It rebuilt the committed views and checksums (``rebuilt``, 5 of 5), and
every project check after it passed: floorplan (utilization 63.09%), scan
(16 chains of 710 to 711), hold cells (2,214, 0.97%), shift separation
(8.844 ns slow, 9.488 ns fast), shift IR (52.7 mW, 0.178% and 0.282%),
capture IR at 140 MHz (312.6 mW, 1.043% and 1.557%, 2% up to 179.5 MHz),
``SCAN PASS``, ``XCHECK PASS``, the view check (worst 5.7 ps) and ``make
clear-power`` (clear 76.4 mW, rewrite 59.3 mW, both under the workload in
power and drop). The route stage's line was ``route: global route overflow
0 tracks in 0 gcells``. Sign-off's figures: setup +0.181 ns (capture,
slow), hold +0.082 ns (fast), 88.1 mW, workload drop 0.28% on ``VDD`` and
0.42% on ``VSS``, clock slew 73 ps, mutants 86.7% and 90% with the same six
survivors as release 1.2. ``make compare-extraction`` on this build gave
flow minus sign-off from -0.140 to +0.009 ns over the 100 worst setup
endpoints (mean -0.101, standard deviation 0.036 ns); the two above zero
are clock gate enables of engines 36 and 47, by 6 and 9 ps, inside the
0.05 ns that the timing stage keeps. ``make power-breakdown``: SRAMs 48.3,
clock tree 15.8, registers 14.9, logic 8.9 mW.

Release run
-----------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout
of ``1d02ca5`` (``a63b26a`` with ``runs/signoff.csv``, the documents and a
tools note), with nothing beside it, took 60 minutes and ended::

   SIGNOFF PASS perdido_mdec: 31 passed; not applicable: frozen, levels, faults

The record check passed 24 of 24, so every recorded figure equals the
record run's, and the rebuilt check 5 of 5: the LEF, the three Liberty
files and the checksums of the GDS (``3fee95bf...``) and routed netlist
(``1f5bc524...``) came out equal to the committed ones. Every project check
after it passed with the record run's figures. The mutant check caught 27
of 30 and 18 of 20. The draw and the bench were the record run's. The
check set aside engine 12's class without its reset in this run, whose
proof log for it ends ``SATISFIABLE`` after 0.18 s with another proof
script than the record run's; in the record run that log is empty and the
mutant stayed a survivor. The other five survivors were the same.
