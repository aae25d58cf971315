RTL freeze
==========

The RTL is frozen at commit ``8c3d77e`` (the last change to ``rtl/``). From
here on an RTL change needs a reason from a report, the review table or a
failing test, and the first candidate is the map time wrap (S3 in
``doc/design_review.rst``), which the run ``wrap`` shows failing.

The frozen RTL has 48 engines and synthesizes to 95,873 cells. After
placement, with scan flops and timing repair, ``flow/place.tcl`` reports::

  Design area 4179699 um^2 63% utilization.

=======================================  ==================
Figure                                   Value
=======================================  ==================
cells and macros after placement         4.180 mm2
macros (sixteen 512x64, four 64x64)      2.604 mm2
cells after placement                    1.576 mm2
core at 62% ((cells + macros) / 0.62)    6.741 mm2
that core at 4:1                         5,193 x 1,298 um
core of the current floorplan            5,138 x 1,285 um (6.604 mm2)
utilization of the current floorplan     63.3% placed, 64.1% routed
=======================================  ==================

The floorplan derived its outline from the synthesized area with an
allowance for the scan flops, which came out 2% under the placed area, so
the placed design sat at 63.3% instead of 62%, on a die of 6.903 mm2
(5,158.6 x 1,338.1 um).

Outline
-------

The outline is now set from the placed area above and fixed in
``flow/settings.tcl`` (derivation in ``doc/plan.rst``, Outline):

=======================================  ==========================================
Figure                                   Value
=======================================  ==========================================
core                                     5,193.12 x 1,296.54 um (10,819 sites, 343 rows)
core area                                6.733 mm2, 62.08% of the placed 4.180 mm2
die                                      5,213.28 x 1,349.46 um, 7.035 mm2
tap sites (x, both rails)                521, 1,564, 2,607, 3,649 and 4,692 um
=======================================  ==========================================

The locked limits hold the die area between 6.99 and 7.10 mm2 (61.5% to
62.5%). A first placement of the frozen netlist on this outline gave 61.79%
(``make check-floorplan``, 1,557,027 um2 of cells and 2,603,595 um2 of
macros).

RTL change after the freeze
---------------------------

The map time wrap (S3 in ``doc/design_review.rst``) is a functional fault of
the frozen RTL: a lamp that changes state every 33,768 us is classified as a
1,000 us emitter and takes an engine (run ``wrap``). It is the reason for the
one RTL change after the freeze. The specification now takes map intervals
over full-width time, and the ingress, map controller and map banks gained
the map sweep and its holds at ``evt_ready`` (``doc/interface.rst``, Maps and
Throughput). Synthesis grew from 95,873 to 100,108 cells (3,934,000 to
3,987,000 um2), and the first placement on the fixed outline reported 61.6%
of the core for the synthesized area with its scan allowance.
