Placement at the small SRAMs and the engine band
================================================

Release 1.1 left global route overflow before detailed routing, where
release 1.0 had none. Detailed routing still closed, but the overflow marks
a place where the router has no room to spare. This record gives the cause,
the placement change that removes it, and a trial of placing the engines by
cluster, which was not kept.

Where the overflow was
----------------------

The release 1.1 build (``f5b9412``) printed::

  route: global route overflow 108 tracks in 90 gcells

Every overflowing edge is on Metal2, which runs vertically, and each is
counted against its adjusted capacity (45% of the Metal2 tracks are held
back for pin access). All but a few lie in the spine between the two small
SRAM pairs, at x = 2,531 to 2,682 um and y = 650 to 865 um. It is the only
way north below Metal5 in the middle of the strip, because
``u_frame.u_hist[0]`` and ``u_hist[1]`` block Metal1 to Metal4 on its west
side and ``u_report.u_fifo[0]`` and ``u_fifo[1]`` on its east side. The
partner channels open into it. The nets listed at these edges belong
to engines 40 to 47, their repair buffers and the report queue. No SRAM pin
faces the spine, and no spare group stands there.

The cause is the placement of engines 40 to 47, the cluster that the placer
put in the middle of the band. Of their 10,300 cells, 3,500 stood below the
band:

=====================================================  =======  ======================
Place in release 1.1                                   cells    of them engines 40-47
=====================================================  =======  ======================
pocket under ``u_hist[0]`` (row C, below the 64x64)    1,674    1,457
pocket under ``u_fifo[0]``                             2,004    166
spine beside the small SRAMs                           1,069    915
spine further south, rows A and B                      1,741    893
=====================================================  =======  ======================

Row C keeps each lower 64x64 at the top of its slot, so a pocket about 127 um
tall stays free under it. Cells in a pocket or in the spine reach the rest of
their cluster only through the spine or over the SRAMs on Metal5 and
TopMetal1. A global route of the placed database with the route stage's
layers and adjustments put its overflow in the same gcells (62 tracks in 58
gcells), so the placement alone explains it.

Release 1.0's database was not at hand and was not rebuilt, so its placement
was not compared. Its ECO record already places engines 0 to 7 partly south
of the small SRAMs. Release 1.1 added 2,400 cells (100,108 to 102,503),
among them the 16-bit age tests of the 48 engines. The middle of the band
also holds the classifier, the manager and the configuration, so the
cluster placed there runs out of room first and spills into the spine. How
much it spilled in release 1.0 is not known.

Two more points came up. The release 1.1 record gives 158 tracks in 126
gcells, but that figure is from the layout of ``539e6d9`` without spare
groups. The signed-off build with spares printed 108 tracks in 90 gcells.
Also, ``route_congestion.rpt`` in a build folder is written again by each
incremental global route of the repair after detailed routing, so the file
left there (107 gcells, 117 tracks in release 1.1) is not the one that the
``route:`` line counts.

Fix
---

The placement stage now does four things before and after global placement
(``flow/place.tcl``, and ``place_density`` in ``flow/settings.tcl``):

- Keep-outs are placed over the two pockets under the lower small SRAMs and
  over the spine from row C up to the partner SRAMs' halo. The boxes are
  found from the SRAMs by query. They are 1,726.72 to 3,486.24 um by 505.42
  to 652.40 um, and 2,531.20 to 2,681.76 um by 652.40 to 863.04 um.
- Keep-outs are placed in every gap between two SRAMs of a row that is
  narrower than the spine (12 gaps, each a strip about 27 um wide between
  the halos). With the spine closed the ingress moved into the gap between
  the macros of banks 3 and 4 and overflowed there (12 tracks).
- The divider and the group muxes (``u_clock_phase``) are moved to the clk
  pin right after global placement, where the tree stage puts them anyway.
  With the keep-outs alone the scan enable tree was built towards the place
  that the placer had chosen, the tree stage then moved the cells 2.5 mm,
  and the path from ``scan_en`` to ``scan_out[4]`` ended at -0.799 ns.
- The target density goes from 0.72 to 0.65. The band now takes every
  engine, and at 0.72 its middle filled to the target while both ends stayed
  empty. The route stage then ended at +0.070 ns on the merge broadcast
  (``u_engine[35].commit_q`` to ``u_engine[25].close_q``). At 0.65 the band
  reaches both ends of the strip.

Results
-------

All figures are at the slow corner unless marked f (fast). Release 1.1 is
the signed-off build of ``f5b9412``. Its placement was rebuilt in this
branch from ``24141b2`` and came out identical. The new column is this
branch's build at ``f42117f`` (``make eco NUM_THREADS=4``). The band figures
come from ``scripts/engine_band.tcl`` on each placed DEF. Broadcast nets are
those from the classifier's event registers and the cluster winners to
every cluster, and event operand nets those from a cluster's event and
setting registers to its engines, each counted through its repeaters.

=========================================  ==================  ==================
Figure                                     release 1.1         keep-outs, 0.65
=========================================  ==================  ==================
engine cells below the band                3,500               0
placement WNS, ideal clocks                +0.015 ns           -0.251 ns
placed wire length (half perimeter)        5,815,797 um        6,198,410 um
broadcast nets (128), wire                 191,454 um          209,128 um
broadcast, longest tree                    4,788 um            4,889 um
event operand nets (804), wire             310,916 um          335,271 um
event operand, longest tree                1,416 um            1,827 um
power at placement, default activity       52.2 mW             52.3 mW
tree stage, setup                          +0.545 ns           +0.409 ns
route stage, global route overflow         108 tracks in 90    3 tracks in 3
                                           gcells              gcells
router and antenna violations              0, 0                0, 0
route stage, setup (flow extraction)       +0.297 ns           +0.294 ns
route stage, hold f                        +0.075 ns           +0.064 ns
timing stage, setup                        +0.531 ns           +0.507 ns
timing stage, hold f                       +0.075 ns           +0.074 ns
cells and macros after the timing stage    4,322,193 um2       4,364,318 um2
sign-off setup (slack check)               +0.092 ns           +0.117 ns
sign-off hold (slack check)                +0.074 ns           +0.074 ns
=========================================  ==================  ==================

The three gcells left over are single edges in the band and in channel 1,
one track each over the adjusted Metal2 capacity, with free tracks left. In
other runs of the same change they moved (1 track in 1 gcell at density
0.72). Asking the router for all 50 rounds of congestion removal changed
nothing. The placement slack is taken at ideal clocks before the tree
stage, which ends at +0.409 ns.

Intermediate runs, each on top of the one before:

====================================  ========  ================  ============  =============
Run                                   place     global route      tree stage    route stage
                                      WNS (ns)  (placed / at      setup (ns)    setup (ns)
                                                route stage)
====================================  ========  ================  ============  =============
keep-outs at the small SRAMs          +0.046    3 in 3 / -        -0.799        -
clock root cells at the clk pin       +0.023    - / 12 in 12      +0.426        +0.011
keep-outs in the gaps                 -0.034    0 / 1 in 1        +0.328        +0.070
density 0.65                          -0.251    7 in 7 / 3 in 3   +0.409        +0.294
====================================  ========  ================  ============  =============

Engine placement by cluster
---------------------------

The engines were also placed by cluster of eight in the band. Each cluster
got a region of its own, holding its engines, its ``g_cluster`` registers and
every bus register whose output reaches that cluster alone (804 registers,
found by following the nets). Regions act as fences in the placer, so every
other cell had to stay outside them. Three layouts were tried without the
keep-outs above. With the keep-outs at the small SRAMs, one placement
cluster per group of eight engines and a start with each engine seeded in
its cluster's slot were tried as softer guides:

===========================================  ========  ===========  ===========  ==========  ==============
Trial                                        place     broadcast    operand      all nets    global route,
                                             WNS (ns)  wire (um)    wire (um)    (um)        placed
===========================================  ========  ===========  ===========  ==========  ==============
release 1.1                                  +0.015    191,454      310,916      5,815,797   62 in 58
six regions, three at each end, 572 um wide  -0.532    269,267      336,714      7,102,820   168 in 125
six regions from the middle, 600 um wide,    -1.208    249,191      329,415      7,507,407   8,381 in 3,397
300 um left free between them
six regions from the middle, 650 um wide     -0.225    250,523      316,930      7,875,124   26,876 in 8,614
one placement cluster per eight engines      -5.879    210,662      727,630      17,899,098  663,663 in over
                                                                                             20,000
engines seeded in their cluster's slot       -0.633    215,096      851,376      9,730,932   20,458 in 8,056
===========================================  ========  ===========  ===========  ==========  ==============

Every trial made the broadcast and the operand wires longer, the slack worse
and the routes more crowded. The fences leave the cells of no cluster (the
bank 6 and 7 logic, the winner select and the repair buffers) only what is
left of the band. The release 1.1 placer had already packed the clusters
nearly as close to the middle as their area allows (x = 530 to 4,550 um),
so fixed slots could only move them apart. The cluster placement was not
kept.

Not checked
-----------

The whole sign-off was not run on the new layout. Its slack and electrical
checks were (``signoff run signoff/perdido_mdec.toml --only slack,electrical``)
and passed 60 of 60 and 28 of 28 items. The release 1.1 sign-off figures
come from its record run. The layout picture and
the floorplan section of ``doc/plan.rst`` were not updated. Release 1.0 was
not rebuilt, so its placement at the small SRAMs is inferred from its ECO
record. Power comes from the placement with default activity and ideal
clocks, so it only compares the two placements.
