Supply grid in the macro columns
================================

In release 1.1 every worst static drop sat in a column between two SRAMs
of the west half. ``VSS`` was worst between slots 0 and 1, at the clock
buffer ``clkbuf_4_0_0__1060_`` (869, 404 um) in the workload and at the
bank 0 flop ``skip_word[4]`` (865, 472 um) in capture. ``VDD`` was worst
between slots 1 and 2, at (1726, 438 um) in the workload and (1704, 582 um)
in capture. Capture held 2% only up to 132.5 MHz.

Cause
-----

The TopMetal1 straps run at 75.6 um from the core edge and take no account
of the macro slots. A column between two macros is 67 um wide and holds
27 um of rows between the 20 um halos, so a rail's straps can land on the
halos or the macros on both sides and miss the rows. pdngen then fills in
a strap over those rows, as wide as the gap allows and only as long as the
macro rows, ending on the rails of the bank channel and the engine band. The
column's current of that rail has to run along it and leave through the
rails at its ends. The release 1.1 floorplan had these straps:

==================  =============  ===================================  ===================================
Column              Rows (x, um)   ``VDD``                              ``VSS``
==================  =============  ===================================  ===================================
west, slots 0-1     848 to 875     regular strap, 857 to 867            filled in, 2.5 um, y 290 to 738
west, slots 1-2     1700 to 1727   filled in, 10 um, in three pieces    regular strap, 0.6 um over the rows
east, slots 0-1     3486 to 3514   regular strap                        filled in, 10 um, in three pieces
east, slots 1-2     4338 to 4365   regular strap, 6 um over the rows    filled in, 10 um, in two pieces
==================  =============  ===================================  ===================================

The two worst spots are in the two weakest columns. The 2.5 um strap also
has small via stacks (6 cuts a layer, against 24 under a 10 um strap). The
workload's worst pin is a clock buffer of 65 uW, so the figure there follows
the tree's buffers. Release 1.1 moved one into that column and the drop went
from 0.88% to 1.11%.

Fix
---

The floorplan now finds the columns from the placed macros and their halos.
Each rail that no regular strap reaches over a column's rows gets a column
strap, 6 um wide, from the south edge to the north join. It is placed over a
halo where the regular straps leave room and overlaps the rows by 1 um,
because pdngen then stretches the column's rails out to it. Four were
added, all with ``add_pdn_stripe``::

   floorplan: VSS column strap 6.00 um wide at 846.16 um
   floorplan: VDD column strap 6.00 um wide at 1704.78 um
   floorplan: VSS column strap 6.00 um wide at 3484.24 um
   floorplan: VSS column strap 6.00 um wide at 4365.58 um

In a trial pdngen dropped, without a message, straps that came 3.0 um from
another strap. They keep 3.5 um now, and the floorplan fails when one is
missing. With ``column_spacing`` at 1.0 it stopped with ``floorplan: pdngen
left out the VDD column strap at 1704.28 um``. The tap sites are those of
release 1.1 (``power_sources.toml`` is unchanged).

The grid was judged first on the release 1.1 layout with only its grid built
again. A build of ``24141b2`` gives an ``eco.def`` byte for byte equal to
release 1.1's. Its supply wires were removed, the floorplan's grid section
was run on it, and the capture check and the sign-off's own IR scripts of
release 1.1 were run on the result with release 1.1's parasitics and
powers. The same steps with the old grid section gave back 0.48% and 1.11%.

Results
-------

"Grid alone" is the release 1.1 placement with the new grid. "New layout"
is ``make eco`` at ``42f1918``, with ``signoff run --only power,ir`` for the
workload and ``make capture-ir`` for capture.

======================  ==============================  ==================================  ==================================
Worst drop              release 1.1                     grid alone                          new layout
======================  ==============================  ==================================  ==================================
workload, ``VDD``       0.48%, (1726, 438), column 1-2  0.42%, (2553, 15), south spine      0.45%, (2553, 23), south spine
workload, ``VSS``       1.11%, (869, 404), column 0-1   0.51%, (3146, 254), bank 3 channel  0.52%, (2592, 19), event input
capture 127.5, ``VDD``  1.42%, (1704, 582), column 1-2  1.16%, (3318, 740), FIFO channel    1.22%, (2553, 23), south spine
capture 127.5, ``VSS``  1.92%, (865, 472), column 0-1   1.62%, (1913, 261), bank 2 channel  2.07%, (1917, 261), bank 2 channel
capture 140, ``VDD``    1.56%, as at 127.5              1.27%, as at 127.5                  1.34%, (2560, 23), south spine
capture 140, ``VSS``    2.11%, as at 127.5              1.78%, as at 127.5                  2.27%, as at 127.5
capture within 2%       up to 132.5 MHz                 up to 157.0 MHz                     up to 123.0 MHz
======================  ==============================  ==================================  ==================================

The column drops are gone. At the old workload spot the grid-alone run gives
5.04 mV (0.42%), against 13.31 mV. The workload's worst is now at the south
end of the spine, farthest from the taps, and no longer at a clock buffer.

The new layout fails capture at 127.5 MHz. Its worst ``VSS`` pin is in one
row of bank 2's channel (``rebuffer7124``), which is also the worst on the
release placement with the new grid (19.4 mV) and shows a step of 1.6 mV in
release 1.1's own capture run. The solver's current file for that rail
(capture at 127.5 MHz, from a copy of the check with ``-em_outfile``) has
the row's Metal1 rail in pieces between x = 1886 and 1935 um. Stretches that
carry 20 to 29 uA alternate with stretches that carry none, and no rail
resistor joins 1889.125 to 1889.385 um, so the current goes through the
cells' pin connections. The two rows on that rail draw 95 uW (79 uA)
together, which along a whole 0.44 um rail between straps 75.6 um apart
drops about 0.2 mV, against the 7.3 mV that the check finds. Why the
solver splits this rail was not found.

Layout
------

The grid moves the placement: against the release 1.1 build of the same
sources, 99,000 of 111,000 cells were placed elsewhere, most by less than
5 um, and the later stages follow. Three strap layouts were laid out:

===============================  ===========================  ===============  ==============  =============
Column straps                    Router, antennas (route,     Setup, ECO       Capture         Within 2%
                                 then ECO stage)              stage, slow                      up to
===============================  ===========================  ===============  ==============  =============
10 um, over the rows             1 and 195, then 1 and 200    +0.512 ns        ``VSS`` 1.53%   166.0 MHz
10 um, over the halos            0 and 0, then 0 and 0        -0.096 ns        ``VSS`` 1.54%   165.5 MHz
6 um, over the halos (kept)      1 and 211, then 0 and 0      +0.549 ns        ``VSS`` 2.07%   123.0 MHz
===============================  ===========================  ===============  ==============  =============

In the first the last violation was ``Metal Spacing`` on TopMetal1 over
``u_bank[7].u_last`` ("more nets than tracks"), and ``make eco`` still
exited 0. In the second the failing paths are ``evt_data[0]`` to
``u_ingress.evt_ready`` (-0.10 ns) and ``scan_en`` to ``scan_out[4]``
(-0.02 ns). In the kept one the route stage left one TopMetal1 violation
over ``u_report.u_fifo[1]``, which the ECO stage's repeated routing call
cleared. Global route overflow was 94 tracks in 72 gcells, against 108 in
90 for release 1.1.

Not checked
-----------

Only ``power`` and ``ir`` of the sign-off ran on the new layout. DRC, LVS,
timing, equivalence, the scan checks, shift IR and the views were not run,
and the README, the integration notes and the capture rate rule still give
release 1.1's figures. The rail split in bank 2's channel is open, and with
it whether the new layout's capture figure is real.
