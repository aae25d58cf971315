Capture IR on release 1.4: a rail cut in the solver's model of the cells
=========================================================================

The release 1.4 record run (clean checkout of ``59874fb``) passed sign-off,
but ``make capture-ir`` failed after it::

   capture_ir: VDD worst drop 17.41 mV (1.451 % of 1.20 V), limit 2.0 %, pass
   capture_ir: VSS worst drop 29.86 mV (2.489 % of 1.20 V), limit 2.0 %, FAIL
   capture_ir: both rails within 2.0 % up to 112.5 MHz

All runs below were made on that record run's build, whose ``eco.def`` is
byte-equal to that of the working build, so the layout is the one that was
signed off. No layout stage was run again.

What the voltages showed
------------------------

Twenty pins read 29.7 to 29.9 mV on ``VSS``, all on one rail segment: the
row boundary at y 328.86 um in the spine channel, x 2,551 to 2,578 um. The
next worst pin on the whole die read 20.04 mV. The same rail east of
x 2,580 um read 15.5 mV, and so did the rails above and below along their
whole length, so the step of 14 mV lay within about 2 um of one Metal1
rail that the DEF holds as a single 0.44 um follow-pin rectangle from
x 2,551.20 to 2,661.60 um. The segment's cells draw little: a power report
of them at 140 MHz gave 20.3 uW for ``_1806_`` (inv_4), 17.2 and 13.5 uW for
the two clock leaf buffers and under 6 uW for each of the rest, about 60 uW
or 50 uA in all. No real rail drops 14 mV over 2 um at 50 uA.

The solver's netlist
--------------------

``write_pg_spice -net VSS`` on the same session (140 MHz activity) gave the
model of that rail. West of the via stack of the ``VSS`` strap at
x 2,581.58 um the only path between the segment and the strap is::

   R541132 Node_Metal1_2578605_328860 Node_Metal1_2578860_328487 R=2.000043e+00
   R541197 Node_Metal1_2578860_328487 Node_Metal1_2578865_329355 R=2.373670e+02
   R541198 Node_Metal1_2578865_329355 Node_Metal1_2579120_328860 R=2.654213e+00

237 ohm in series, which at 50 uA accounts for about 12 mV of the step. The
nodes are the edges of two cells' ``VSS`` stubs: ``rebuffer36854``
(sg13g2_buf_2 in the row below, mirrored, stub at x 2,578.605 to 2,578.865)
and ``u_bank[3]._2307_`` (sg13g2_nor2_2 in the row above, stub at
x 2,578.860 to 2,579.120). The stubs overlap by 5 nm. The solver merges a
net's shapes on a layer, splits the merged shape into rectangles and models
each one as a resistor along its longer side. The rail and the two stubs
split into a rectangle 5 nm wide and 0.87 um tall, which then conducts only
upright, and the rail has no path along the row across it. The rail next
to it, at y 321.30 um, has the same kind of cut (3.2, 7.6 and 3.3 ohm across
a 0.12 um overlap), but there the flop ``u_bank[3].res_half[5]``, whose
``VSS`` pin spans the cut, shorts it: the solver joins all shapes of one pin
at one node through 1 mohm. So the model both cuts rails and shorts them
through pins, depending on which cells abut.

The model used for the checks
-----------------------------

The cells' stubs are part of each cell, not of the grid. The checks now give
the solver a cell view in which each ``VDD`` and ``VSS`` pin is its rail
rectangle alone (``scripts/supply_rails_lef.tcl``, written into the check's
output folder at each run from the kit's cell LEF; it stops on a pin with
no rail rectangle or more than one, ``make supply-rails-fails``). Each cell's
current then enters the rail under the cell. In the netlist of that model
(``write_pg_spice`` again) no Metal1 resistor of ``VSS`` joins two nodes
at different heights, and all 133,035 rail segments between nodes have the same resistance
per length, 3.1075 ohm/um.

That figure is the platform's Metal1 resistance for timing (8.546e-3 kohm/um
at the 0.16 um minimum width, or 1.37 ohm/sq), which the checks load for
the power analysis, and which the solver takes over the LEF's 0.135 ohm/sq.
Metal2 to Metal5 are likewise above their LEF sheet resistance. The checks
keep these values; the drop they give on the lower metals is pessimistic.

Results with the rail view
--------------------------

``make capture-ir`` at 140 MHz (the check's rate)::

   capture_ir: capture power 326.34 mW at 140.0 MHz, SRAMs 28.00 mW
   capture_ir: VDD worst drop 14.16 mV (1.180 % of 1.20 V), limit 2.0 %, pass
   capture_ir: VSS worst drop 23.57 mV (1.964 % of 1.20 V), limit 2.0 %, pass
   capture_ir: both rails within 2.0 % up to 142.5 MHz

At 127.5 MHz: 297.22 mW, ``VDD`` 12.89 mV (1.074%), ``VSS`` 21.46 mV
(1.788%). The worst ``VSS`` pin is now a clock buffer of the engine columns
(``clkbuf_2_0_0_u_engines_u_engine_28___0002_``, 3,052.6, 1,251.2 um), in a
broad area of 22 to 23.6 mV over the middle of the engine band, not a
single segment; the worst ``VDD`` pin is a bank 5 cell at (5,191.7,
310.0 um). Without the pin shorts the background is higher than with the
kit's view (about 22 against 20 mV over the engine band), so the rail view
is not the more lenient one there; it lowers the worst pin only where the
kit's view cut a rail.

``make shift-ir`` with the same view: ``VDD`` 2.61 mV (0.218%), ``VSS``
5.48 mV (0.457%) at 55.38 mW (kit's view: 3.02 mV 0.251%, 5.23 mV 0.436%).

The bad inputs still fail: taps moved off the grid stop both checks with
exit 2 ("FAIL VDD tap at (521.33, 1436.67) um is on no TopMetal1 wire of
VDD"), and capture fed at the west taps alone fails at 140 MHz with exit 1
and gives a rule of 3.5 MHz.

The margin at 140 MHz is 0.036 points of the 2% limit. The capture pulses
may run at 127.5 MHz, the capture clock that the constraints time; 140 MHz
is the check's allowance for a tester that runs a little fast.

Figures of earlier releases in the integration notes were made with the
kit's cell view and are not comparable with these.
