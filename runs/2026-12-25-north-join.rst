North join and the kit's extra rules
====================================

Release 1.4's GDS breaks the kit's rule Slt.c.M5 (no Metal5 over 30 um wide
without a slit) at (52.540, 1,327.670) um: the ``VSS`` north join on Metal5
filled the north margin from 2 um above the core to 4 um below the die edge,
35.58 um tall and 5,193 um long. The sign-off's DRC runs the kit's main
rules; the slit rules are among its extra rules (the kit's
``sg13g2_maximal`` deck), which the configuration leaves out
(``[decks] extra_rules = false``) as a release of over 10,000 cells does.
No check of the project ran that deck.

The check
---------

``scripts/drc_extra.py`` runs the kit's deck as it lies in the kit, in
KLayout's deep mode, and reads its report; a marker fails it, and a deck
that does not run to its end, a crash, a time-out or a missing report stop
it with exit 2. Runs on release 1.4's layout (rebuilt from ``478d082``,
GDS equal to the committed checksum):

====================================================  ==========  ===================================================
Input                                                 Time        Result
====================================================  ==========  ===================================================
supply grid alone (``scripts/supply_grid_gds.py``,    2 min       ``Slt.c.M5``: 1 marker from (10.080, 1,309.880) um,
the DEF's special nets), one thread                               the join
the same, four threads                                2 min       KLayout crashed (signal 11); exit 2
a window of the GDS clipped in KLayout, 0 to          8 s         ``Slt.c.M5`` (1) and ``M4.d`` (1, a wire cut by the
5,213.28 by 1,308.88 to 1,349.46 um, two threads                  window's edge)
the whole GDS, the deck run in KLayout directly,      2 h 42 min  stopped without an end, to free a core
eight threads
====================================================  ==========  ===================================================

On release 1.5's whole GDS (the committed checksum ``3c00a7ad...``, four
threads, beside the record run) the deck ran to its end in 10,773 s (three
hours): 272 rules, no marker (``drc_extra: PASS no marker``).

A window cuts wires at its edges, which then break the minimum-area rules,
so CI runs the deck on the supply grid alone: it holds every wide metal that
the block draws (rails, straps, joins and their via stacks), while the
signal wires are the router's at the layers' widths and the cells and SRAMs
are the kit's. ``make drc-extra-grid`` runs it on one thread in CI and in
``make signoff``; ``make drc-extra`` runs it on the whole GDS.
``make drc-extra-fails`` holds it to a Metal5 plate 35.58 um tall (must give
``Slt.c.M5``), one 29.5 um tall (must pass) and a missing GDS (exit 2).

The join
--------

The join carries the ``VSS`` current of every strap along the margin to the
five taps, and the capture check's ``VSS`` drop sat at 1.964% of the 2%
limit at 140 MHz. Each variant below was judged by ``scripts/capture_ir.tcl``
at 140 MHz on release 1.4's routed DEF with its special nets replaced:

==================================================  =====================  ==========================
Join                                                ``VSS`` drop           Both rails within 2% up to
==================================================  =====================  ==========================
release 1.4: Metal5, 35.58 um                       23.57 mV, 1.964%       142.5 MHz
Metal5, 29.5 um                                     26.50 mV, 2.208%       126.5 MHz
Metal5 strips of 16.0 and 16.58 um, 3 um apart,     30.45 mV, 2.538%       110.0 MHz
3 um bridges every 37.8 um (abutting or 1 um
overlap)
Metal5, 29.5 um, with a Metal4 strip of 29.5 um     20.92 mV, 1.744%       160.5 MHz
under it, 40 um clear of the north pins
the same, 345 um clear of the north pins            22.58 mV, 1.881%       148.5 MHz
==================================================  =====================  ==========================

The bridged strips did worse than the single 29.5 um strip: the grid solver
merges a net's shapes on a layer and models each rectangle of the merged
shape along its longer side, and it left the upper strip unconnected (both
bridge variants gave the same figure to the microvolt). Every variant kept
to single rectangles per layer tied by vias for that reason.

The floorplan now draws the join 29.5 um tall and a Metal4 strip of the same
height under it, tied to it by Via4 arrays of 8 x 61 cuts every 18.9 um. The
strip keeps 345 um clear of the outermost north pins on each side: release
1.4 brought the report port's wires across the margin on Metal4 from 2,541
to 3,004 um (the pins lie from 2,540.5 to 2,672.7 um). 40 um would give more
margin, but would block those wires' way to the pins.

The layout made anew from this floorplan (commit ``88bf0c7``, 8 threads)
has a new placement, since the placer sees the grid: the flow's timing after
the ECO stage is setup +0.108 ns and hold +0.074 ns (release 1.4: +0.094 and
+0.065). ``make capture-ir`` on it: 304.94 mW at 140 MHz, ``VDD`` 12.87 mV
(1.073%), ``VSS`` 20.69 mV (1.724%), both rails within 2% up to 162.0 MHz.
``make drc-extra-grid`` on it: no marker.
