Floorplan and placement at full size
====================================

The first placement of the full design (95,873 cells, 48 engines) on the
planned floorplan, at the slow corner with ideal clocks, scan flops swapped in
and the functional clock gates of the RTL.

Floorplan
---------

From ``build/flow/floorplan.log``::

  floorplan: cells 1330465 um2, scan allowance 158303 um2 for 10906 flops, macros 2603595 um2
  floorplan: core from utilization 6600585 um2, 5138.3 x 1284.6 um
  floorplan: core 5138.40 x 1285.20 um (340 rows of 10705 sites), die 5158.56 x 1338.12 um, utilization 62.0%
  floorplan: macro gap 56.3 um, rows A 11.3 B 313.7 C 525.4 partners 778.7, engine band 433.5 um

The 4:1 outline fixes the height, so the engine band is 433 um high, not the
plan's 620 um, which assumed 1.8 mm2 of cells.

Placement
---------

A first run placed and repaired with the functional constraints alone. There
``scan_en`` is held at 0, so placement saw no load on it and built no buffer
tree, and capture mode missed by 5.68 ns on the ``scan_en`` net. Placement now
reads ``constraints/layout.sdc``, which leaves ``test_mode`` and ``scan_en``
free and holds the group muxes, so that one repair serves func and capture.

=========  ==========  ==========  ==============
Mode       WNS (ns)    TNS (ns)    hold WNS (ns)
=========  ==========  ==========  ==============
func       +0.047      0           -0.526
capture    +0.230      0           +0.053
shift      +0.601      0           +0.053
=========  ==========  ==========  ==============

Utilization after placement and repair is 63.3% (cells and macros over the
core), from ``Design area 4179699 um^2 63% utilization``.

The hold misses in func lie at the SRAM data inputs. They are expected with
ideal clocks: the clock tree stage clocks the SRAMs about 1.0 ns early, which
covers them. Hold is not judged until then.

Not checked here: clock tree, routing, parasitics, the fast corner.
