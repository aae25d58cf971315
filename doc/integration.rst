Perdido-MDEC integration notes
==============================

Perdido-MDEC is one flat hard block, ``perdido_mdec``, in IHP SG13G2. It sits
in a 4:1 strip between the pixel readout to the south and the host subsystem
to the north. Events come in on the south edge, reports go out on the north
edge, and test and scan use the west edge. The block draws its supply from
five tap sites a rail on its north edge, where the chip's TopMetal2 lands. Its
function and everything seen at the ports are specified in ``interface.rst``,
and the floorplan, clocking and budgets are derived in ``plan.rst``. These
notes collect what the engineer who places the block in the chip needs.

Outline
-------

The outline is fixed. The die is 5,213.28 x 1,349.46 um (7.035 mm2) with its
origin at the lower left corner, and the core runs from (10.08, 11.34) to
(5,203.20, 1,307.88) um, which is 343 rows of 3.78 um and 10,819 sites of
0.48 um. The margins are 10.08 um on the west and east, 11.34 um on the south
and 41.58 um on the north, where the supply joins and the tap sites lie. No
cell of the chip may be placed inside the die.

The block is placed in R0, with its long edges horizontal, the south edge
facing the readout and the north edge facing the host. Inside, the 20 SRAMs
stand in three rows across the south part of the core and the track engines
fill a band along the north. A spine 150 um wide at the centre carries the
event from the south pins up to the engine band.

Pins
----

Every signal pin lies on the die edge. The pins on the south and north edges
are Metal2 shapes of 0.20 x 0.72 um at a pitch of 2 um, which comes out as
1.92 or 2.40 um on the 0.48 um track grid. The pins on the west edge are
Metal3 shapes of 0.72 x 0.20 um at a pitch of 8 um (7.98 or 8.40 um on the
0.42 um track grid). The east edge has no pins. Positions are pin centres,
read from the routed layout of the fixed outline, and bit 0 of a bus is the
westernmost (south and north) or the southernmost (west). The LEF view is the
reference.

===================  ===  =====  ======  =========================  ================  ==========================
Port                 Dir  Side   Layer   Position (um)              Clock             Budget outside the block
===================  ===  =====  ======  =========================  ================  ==========================
``clk``              in   south  Metal2  x 2,569.44                 clock             period 7.843 ns or 10 ns
``evt_data[31:0]``   in   south  Metal2  x 2,571.84 to 2,633.76     ``clk``           input 3.5 ns
``evt_ready``        out  south  Metal2  x 2,635.68                 ``clk``           output 3.1 ns
``evt_type[1:0]``    in   south  Metal2  x 2,637.60 and 2,639.52    ``clk``           input 3.5 ns
``evt_valid``        in   south  Metal2  x 2,641.44                 ``clk``           input 3.5 ns
``rst_n``            in   south  Metal2  x 2,643.84                 asynchronous      none, 7.8 ns inside
``rpt_data[63:0]``   out  north  Metal2  x 2,540.64 to 2,666.88     ``clk``           output 3.9 ns
``rpt_last``         out  north  Metal2  x 2,668.80                 ``clk``           output 3.9 ns
``rpt_ready``        in   north  Metal2  x 2,670.72                 ``clk``           input 3.9 ns
``rpt_valid``        out  north  Metal2  x 2,672.64                 ``clk``           output 3.9 ns
``scan_en``          in   west   Metal3  y 510.72                   ``clk``, capture  input 1.0 ns in capture
``scan_in[15:0]``    in   west   Metal3  y 518.70 to 638.82         ``shift_ph<g>``   input 20 ns in shift
``scan_out[15:0]``   out  west   Metal3  y 646.80 to 766.92         ``shift_ph<g>``   output 20 ns in shift
``scan_phase[3:0]``  out  west   Metal3  y 774.90 to 798.84         ``clk``           output 3.0 ns
``test_tck``         in   west   Metal3  y 806.82                   clock             50 ns
``test_tdi``         in   west   Metal3  y 814.80                   ``test_tck``      input 20 ns
``test_tdo``         out  west   Metal3  y 822.78                   ``test_tck``      output 20 ns
``test_tms``         in   west   Metal3  y 830.76                   ``test_tck``      input 20 ns
``test_trst_n``      in   west   Metal3  y 838.74                   asynchronous      none, 20 ns inside
===================  ===  =====  ======  =========================  ================  ==========================

Chain ``4g + i`` belongs to phase group g and is timed on ``shift_ph<g>``. In
func and capture the scan ports carry no data and are held only to 1.0 ns on
``clk``, so that no path from them is left unconstrained. ``scan_en`` is
held at 0 in func and at 1 in shift, and is timed only in capture. In shift
the event ports are timed on ``shift_ph1`` and the report ports on
``shift_ph2``, but nothing they carry in test mode is specified.

Port timing
-----------

A budget is the time the chip may use outside the block. It counts from the
clock arrival at the register nearest the mean arrival of the clock's tree,
not from the ``clk`` pin. Hold is checked with a minimum delay of 0 ns on
every port, so an input must not change before that arrival. In the views
of the release 1.5 layout (``make views`` at commit ``88bf0c7``) that
register's ``clk`` arrival in func is 2.47 ns early and 2.73 ns late at slow,
and 1.07 ns and 1.18 ns at fast, as the view scripts read them
(``build/views/work/sdc_func_*.arrivals``).

Every input is registered next to its pin and every output comes straight
from a register behind a port buffer. There are two exceptions. ``scan_out``
is gated low outside shift, and ``scan_phase`` comes from the divider flops at
the clock root beside the ``clk`` pin, more than 2.5 mm from its west pins.
``rst_n`` and ``test_trst_n`` have a bound on their delay and no hold check.

Sign-off assumes the following at the ports, and the chip should give at
least this much drive and at most this much load:

=========================================  ================  =======
Ports                                      Driver            Load
=========================================  ================  =======
every input                                ``sg13g2_buf_4``
``rpt_data``, ``rpt_last``, ``rpt_valid``                    20 fF
every other output                                           10 fF
=========================================  ================  =======

The block is timed with 235 ps of setup and 50 ps of hold uncertainty on every
clock and a 5% derate on cells and wires.

Supply
------

The grid uses Metal1 to TopMetal1. Metal1 rails follow the rows, and TopMetal1
straps 5 um wide run north to south over the whole die, one ``VDD`` and
``VSS`` pair every 37.8 um. Each rail meets a strap of its net through a via
stack of 8 columns of cuts in the middle of the strap, so that the rest of
the tracks under a strap stay free for routing. Where a column of rows between two SRAMs is missed
by the regular straps of a rail, a TopMetal1 strap 6 um wide of that rail runs
the full height of the core in the column. Metal5 straps over the SRAMs join
the macros' Metal4 supply to the TopMetal1 straps. In the north margin the
``VSS`` straps are joined on Metal5 and the ``VDD`` straps on TopMetal1 above
that join. The ``VSS`` join is 29.5 um tall, within the kit's 30 um for metal
without slits, and a Metal4 strip of the same height under it, tied to it by
Via4 arrays every 18.9 um, shares its current; the strip leaves 345 um on each
side of the north pins to their wires. The south edge has no tap, because the array's analog supply runs
beside it.

The chip's TopMetal2 must land on each of the ten tap pins below through
TopVia2. The ``VDD`` sites lie on the ``VDD`` join at 1/10, 3/10, 5/10, 7/10
and 9/10 of the die width. Each ``VSS`` site is the north end of the ``VSS``
strap nearest that place, 4 um south of the ``VDD`` join, so the chip's ``VSS``
on TopMetal2 crosses over the ``VDD`` join to reach it.

===  ======================  =========================  ======================  =========================
Tap  ``VDD`` centre (um)     ``VDD`` pin, x by y (um)   ``VSS`` centre (um)     ``VSS`` pin, x by y (um)
===  ======================  =========================  ======================  =========================
0    521.33, 1,336.67        20.00 x 17.58              502.58, 1,313.88        5.00 x 20.00
1    1,563.98, 1,336.67      20.00 x 17.58              1,560.98, 1,313.88      5.00 x 20.00
2    2,606.64, 1,336.67      20.00 x 17.58              2,619.38, 1,313.88      5.00 x 20.00
3    3,649.30, 1,336.67      20.00 x 17.58              3,639.98, 1,313.88      5.00 x 20.00
4    4,691.95, 1,336.67      20.00 x 17.58              4,698.38, 1,313.88      5.00 x 20.00
===  ======================  =========================  ======================  =========================

Release 1.2.1 moved the ``VSS`` sites with the straps (release 1.2: 521.48,
1,579.88, 2,638.28, 3,621.08 and 4,679.48 um, pins 10 um wide); the ``VDD``
sites are unchanged.

Sign-off feeds each rail at these five sites only, which
``signoff/perdido_mdec.toml`` lists under ``[power]``.

Current at each tap
~~~~~~~~~~~~~~~~~~~

The table below is generated by ``scripts/tap_currents.py`` from the report
folder of a sign-off run, and is pasted here as the script prints it. It comes
from the release 1.5 record run (commit ``1f99a0b``), whose IR check solved
both rails over the workload window at 85.4 mW and 1.20 V. For each
tap the script adds up the currents of the grid resistors that cross the edge
of the tap's source box, from the IR check's current file of each rail, so the
split between taps is measured and not estimated. It then checks that each
rail's five taps carry the whole current of the run (71.2 mA, within 1%)
and scales the currents by 1.25. Run it as::

  python3 scripts/tap_currents.py build/signoff/perdido_mdec

::

  =====  ==================  ========  ==================  ========
  Tap    VDD site (um)       VDD (mA)  VSS site (um)       VSS (mA)
  =====  ==================  ========  ==================  ========
  0      521.48, 1,336.67    16.6      502.58, 1,313.88    16.6
  1      1,563.98, 1,336.67  18.0      1,560.98, 1,313.88  18.9
  2      2,606.64, 1,336.67  18.7      2,619.38, 1,313.88  17.3
  3      3,649.30, 1,336.67  19.9      3,639.98, 1,313.88  19.8
  4      4,691.95, 1,336.67  15.8      4,698.38, 1,313.88  16.3
  total                      89.0                          89.0
  =====  ==================  ========  ==================  ========

The script gives the centre of the box that sign-off fed. At ``VDD`` tap 0
a 5 um ``VDD`` strap runs up through the join under the site, and sign-off
fed the square of that strap's width there (518.98 to 523.98 um), centred
0.15 um east of the site; at the other four it fed a square of the join's
height.

At 1.25 times the workload's power each tap carries 16 to 20 mA, and the
two outer taps the least.

The worst static drop in that run is 0.27% on ``VDD`` and 0.42% on ``VSS``
at the workload's power, 0.52% at 1.25 times it, against the block's limit
of 2%. Both rails are worst at the clock root at the south end of the spine
(``clkbuf_0__1062_``, 2,563, 31 to 34 um), farthest from the taps. The columns between SRAMs,
where release 1.1 had its worst drop, carry their own straps
(``runs/2026-12-23-supply-grid.rst``).
The limit covers the block's grid from the tap sites down. The drop in the
chip's TopMetal2 above the sites adds to it and must come out of the chip's
own share.

Routing and keep-outs
---------------------

The block routes signals on Metal2 to TopMetal1 and its supply on Metal1,
Metal5 and TopMetal1, with a Metal4 strip under the ``VSS`` join in the north
margin. TopMetal2 is left entirely to the chip, and the block
has no shape on it, so the chip may route and run its supply over the whole
block on TopMetal2. On Metal1 to TopMetal1 the whole outline must be treated
as blocked, apart from the pins, which the chip's wires reach from outside
the die edge. Inside, the SRAMs block Metal1 to Metal4 and carry 20 um halos,
which matters only to the block's own routing.

The block contains its own cell fill (``sg13g2_fill_1`` to ``sg13g2_fill_8``),
but no decoupling cells and no metal fill.

Spare cells
-----------

The block carries 20 groups of spare cells for fixes that change metal
only. Each group holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two
``sg13g2_nor2_2``, one ``sg13g2_mux2_2`` and two scan flops
(``sg13g2_sdfrbp_1``), with three tie cells, twelve cells in all. Twelve
groups sit in the engine band, at the registers of engines 2, 6, 10 and so
on to 46, and eight in the bank channels, at the registers of each map bank.
The gates are named ``spare_G_N`` (``G`` the group, ``N`` from 0 to 6 in the
order above) and the flops ``spare_G_7`` and ``spare_G_8``. Every gate input
is tied low, the first seven through ``spare_G_tie0`` on net
``spare_G_low0`` and the other six through ``spare_G_tie1`` on
``spare_G_low1``. That net also holds the D inputs of both flops, so it
drives 8 pins, the kit's fanout limit. ``spare_G_tie2`` holds the flops'
``RESET_B`` high on ``spare_G_high``. A fix cuts an input from its tie net
and routes it to the logic.

The spare flops are scan flops like any other. Each takes the clock leaf
and the scan enable of its nearest register, and the scan stage places it
in the phase group of its x and stitches it into that group's chains in
placement order (the flop list is in ``build/flow/scan_chains.txt``). In
capture they load the tied 0, so no capture is unknown. A fix that uses a
flop keeps it on its chain and rewires only D, ``RESET_B`` or Q's
functional loads. The gates and ties are marked do-not-touch. The flops are
not, because the clock tree builder stops on a do-not-touch sink.

=====  ============  ======  ======  =====
Group  Anchor        x (um)  y (um)  Chain
=====  ============  ======  ======  =====
0      engine 2       2,753   1,211  15
1      engine 6       2,721   1,154  15
2      engine 10        603   1,112  2
3      engine 14        731   1,154  2
4      engine 18        947     869  4
5      engine 22        914     980  2
6      engine 26      3,088   1,044  15
7      engine 30      3,077   1,136  15
8      engine 34      3,610   1,074  15
9      engine 38      3,530     932  14
10     engine 42      3,824   1,225  15
11     engine 46      3,648   1,185  15
12     map bank 0       381     261  0
13     map bank 1     1,224     257  8
14     map bank 2     2,181     260  12
15     map bank 3     2,883     277  12
16     map bank 4     3,988     258  12
17     map bank 5     4,851     266  12
18     map bank 6       943     778  0
19     map bank 7     4,357     783  13
=====  ============  ======  ======  =====

The places are the mean of the origins of each group's cells in the routed
release 1.5 layout, and the chain is that of both flops of the group. Every
cell lies within 20 um of its group's place. The 240 cells take 4,754 um2,
0.27% of the placed cell area. No spare cell is used.

Every spare flop takes the clock of its nearest register on a group clock,
so none of them sits behind a clock gate. The table gives each flop's clock
net and the cell that drives that tree, as ``make spare-clocks`` writes it
from the routed netlist. A flop on group clock N toggles in every cycle of
``clk`` in func and capture, and with shift phase N in shift.

==========  ======================  ===================  =====
Flop        Clock net               Clock source         Use
==========  ======================  ===================  =====
spare_0_7   clknet_leaf_209__1063_  free, group clock 3  spare
spare_0_8   clknet_leaf_210__1063_  free, group clock 3  spare
spare_1_7   clknet_leaf_209__1063_  free, group clock 3  spare
spare_1_8   clknet_leaf_209__1063_  free, group clock 3  spare
spare_2_7   clknet_leaf_44__1062_   free, group clock 0  spare
spare_2_8   clknet_leaf_44__1062_   free, group clock 0  spare
spare_3_7   clknet_leaf_52__1062_   free, group clock 0  spare
spare_3_8   clknet_leaf_47__1062_   free, group clock 0  spare
spare_4_7   clknet_leaf_23__1061_   free, group clock 1  spare
spare_4_8   clknet_leaf_23__1061_   free, group clock 1  spare
spare_5_7   clknet_leaf_53__1062_   free, group clock 0  spare
spare_5_8   clknet_leaf_53__1062_   free, group clock 0  spare
spare_6_7   clknet_leaf_57__1063_   free, group clock 3  spare
spare_6_8   clknet_leaf_57__1063_   free, group clock 3  spare
spare_7_7   clknet_leaf_65__1063_   free, group clock 3  spare
spare_7_8   clknet_leaf_66__1063_   free, group clock 3  spare
spare_8_7   clknet_leaf_105__1063_  free, group clock 3  spare
spare_8_8   clknet_leaf_102__1063_  free, group clock 3  spare
spare_9_7   clknet_leaf_84__1063_   free, group clock 3  spare
spare_9_8   clknet_leaf_84__1063_   free, group clock 3  spare
spare_10_7  clknet_leaf_118__1063_  free, group clock 3  spare
spare_10_8  clknet_leaf_118__1063_  free, group clock 3  spare
spare_11_7  clknet_leaf_114__1063_  free, group clock 3  spare
spare_11_8  clknet_leaf_114__1063_  free, group clock 3  spare
spare_12_7  clknet_leaf_55__1062_   free, group clock 0  spare
spare_12_8  clknet_leaf_55__1062_   free, group clock 0  spare
spare_13_7  clknet_leaf_39__1060_   free, group clock 2  spare
spare_13_8  clknet_leaf_38__1060_   free, group clock 2  spare
spare_14_7  clknet_leaf_27__1063_   free, group clock 3  spare
spare_14_8  clknet_leaf_27__1063_   free, group clock 3  spare
spare_15_7  clknet_leaf_20__1063_   free, group clock 3  spare
spare_15_8  clknet_leaf_38__1063_   free, group clock 3  spare
spare_16_7  clknet_leaf_214__1063_  free, group clock 3  spare
spare_16_8  clknet_leaf_214__1063_  free, group clock 3  spare
spare_17_7  clknet_leaf_176__1063_  free, group clock 3  spare
spare_17_8  clknet_leaf_176__1063_  free, group clock 3  spare
spare_18_7  clknet_leaf_43__1062_   free, group clock 0  spare
spare_18_8  clknet_leaf_43__1062_   free, group clock 0  spare
spare_19_7  clknet_leaf_171__1063_  free, group clock 3  spare
spare_19_8  clknet_leaf_171__1063_  free, group clock 3  spare
==========  ======================  ===================  =====

Clocks
------

=================================  =========================  =====================================  ===============
Clock                              Source                     Period                                 Modes
=================================  =========================  =====================================  ===============
``clk``                            port, south centre         7.843 ns (127.5 MHz)                   func, capture
``clk``                            port, from the tester      10 ns (100 MHz)                        shift
``shift_ph0`` to ``shift_ph3``     divider on ``clk``         40 ns, 50% duty, rising 10 ns apart    shift
``test_tck``                       port, west edge            50 ns (20 MHz), asynchronous to clk    all
=================================  =========================  =====================================  ===============

The clock root sits beside the ``clk`` pin, with the shift divider and the
four group clock muxes. Each quarter of the strip, from west (group 0) to east
(group 3), has its own tree, and in func and capture the four trees are
balanced together as one clock. The SRAM clock pins are clocked about 1.0 ns
early at slow, on purpose, to meet their input hold without delay cells. The
four shift phases are made inside the block and never leave it as clocks.
``scan_phase[g]`` shows phase g, so that the tester can tell which group moves
on each ``clk`` edge. ``test_tck`` clocks only the test control register,
which is placed at the west pins.

Modes and test
--------------

=======  ==============  ===========  ==============================================
Mode     ``test_mode``   ``scan_en``  What runs
=======  ==============  ===========  ==============================================
func     0               0            normal operation at 127.5 MHz
shift    1               1            16 chains on the four phases, 10 ns apart
capture  1               0            every register on ``clk``, SRAMs bypassed
=======  ==============  ===========  ==============================================

``test_mode`` is bit 0 of the test control register, an eight-bit register on
``test_tck``, and reaches the core through a two-flop synchronizer on
``clk``. In test mode the tester holds ``rst_n`` high, every SRAM is disabled
and returns its own write data as read data, and every clock gate is forced
open in shift. A tester session goes as follows:

1. Write 1 into bit 0 of the test control register. Hold ``test_tms`` high for
   nine rising edges of ``test_tck``. The first loads the shift register from
   the control register, so the old value leaves on ``test_tdo``, and the next
   eight shift ``test_tdi`` into bit 7, so the first bit sent ends in bit 0.
   One rising edge with ``test_tms`` low then copies the shift register into
   the control register.
2. Run ``clk`` for at least two cycles, so that ``test_mode`` passes the
   synchronizer.
3. Stop ``clk`` low, raise ``scan_en``, and run ``clk`` at 100 MHz. Phase g
   rises on the (g + 1)th ``clk`` edge after ``scan_en`` rose and on every
   fourth edge after that, and chains ``4g`` to ``4g + 3`` shift on each of
   its rising edges. The tester applies ``scan_in`` of group g before phase g
   rises and reads ``scan_out`` of group g after it. Each chain holds 705 or
   706 flops.
4. Stop ``clk`` low and lower ``scan_en``. The divider clears and every phase
   is low.
5. Capture with ``clk`` pulses at up to 127.5 MHz, the rate at which
   capture is timed (the supply holds 2% up to 162 MHz, see Capture).
   Every register takes ``clk`` and the clock gates work as in normal
   operation.
6. Stop ``clk`` low and go back to step 3 to unload and load the next pattern.
7. Leave test mode by writing 0 into bit 0 or by pulsing ``test_trst_n``. The
   core then resets and runs the map clear, as after ``rst_n``.

``scan_en`` must change only while ``clk`` is stopped low. Both inputs of
every group mux are low then, so no group sees a short clock pulse, and the
first ``clk`` edge of every shift clocks group 0.

Resets and start-up
-------------------

=================================  ==========================================================
Event                              Effect
=================================  ==========================================================
``rst_n`` low                      core reset at once, ``evt_ready`` and ``rpt_valid`` low,
                                   every register at its reset value, a record in flight lost
``rst_n`` rises                    two ``clk`` cycles of reset release, then the map clear of
                                   2,048 cycles, and ``evt_ready`` rises in the cycle after it
``test_trst_n`` low                test control register reset, so ``test_mode`` is 0. The
                                   core is untouched if test mode was off.
test mode left                     core reset and map clear, as after ``rst_n``
=================================  ==========================================================

So ``evt_ready`` stays low for about 2,050 ``clk`` cycles after ``rst_n``
rises, 16.1 us at 127.5 MHz, and the block accepts a word in the first cycle
in which it is high. The readout must hold its events until then. ``rst_n``
does not touch the test control register.

In normal operation two consecutive events to one map bank take two cycles
each, and a configuration word holds ``evt_ready`` low for up to 11 cycles
until it is issued. The map sweep, which keeps the 15-bit map times exact,
adds two longer holds. Neither delays a word already accepted:

===============================================  ==============================================
Case                                             ``evt_ready`` held low
===============================================  ==============================================
an event whose full time is earlier than the     2,066 cycles from the cycle after its
stream time, or 4,096 us or more after it (a     acceptance, about 16.2 us
jump)
the next event 12,288 us or more after the       until a sweep pass ends, at most two passes
stream time at the start of the last             (4,110 cycles, 32.2 us)
completed sweep pass
===============================================  ==============================================

With events at one a cycle in time order, as in the workload, neither arises.
A jump follows any pause of 4.1 ms or more in the stream and any restart of
the readout's time, and the readout must buffer its events through the hold.

Power
-----

Power is the sign-off's figure at the typical corner (1.20 V, 25 C) in func.
The workload is the testbench's sustained run with all 48 engines tracking
and one event offered every cycle. ``make clear-power`` holds the map clear
and the map rewrite to it, so it must stay the peak in func. The test modes
are analysed at the same corner with their own activity.

========================================  ==============================  =================================
Window                                    Power                           Run
========================================  ==============================  =================================
workload, 48 engines tracking             85.4 mW (SRAMs 48.3 mW)         release 1.5 record run, commit
                                                                          ``1f99a0b``
map clear after reset, 2,048 cycles       74.3 mW (SRAMs 52.3 mW)         ``make clear-power``, release
                                                                          1.5 record run
map rewrite after a jump, 2,066 cycles    57.1 mW (SRAMs 35.0 mW)         ``make clear-power``, release
                                                                          1.5 record run
shift, 50% scan-data toggle               51.5 mW                         ``make shift-ir``, release 1.5
                                                                          record run
capture, 50% toggle at 127.5 MHz          277.7 mW (SRAMs 25.5 mW)        ``make capture-ir
                                                                          CAPTURE_MHZ=127.5`` on the
                                                                          release 1.5 layout
========================================  ==============================  =================================

The clock gates of release 1.2 took the workload from 127.0 to 89.0 mW,
release 1.2.1's layout and release 1.3's draw 88.1 mW, release 1.4's
91.4 mW and release 1.5's 85.4 mW (``runs/2026-12-23-power-breakdown.rst``
gives where release 1.1 drew its power). The clear and the rewrite came down with it, from 111.2
and 92.1 mW in release 1.1, and both stay under the workload in power and
in drop on each rail (clear 0.25% ``VDD`` and 0.37% ``VSS``, rewrite 0.22%
and 0.31%, against 0.27% and 0.42%). The clear's SRAMs alone draw more than
the workload's (52.3 against 48.3 mW), since it writes four macros a cycle. In
release 1.1 shift drew 51.0 mW and capture 267.0 mW at 127.5 MHz (its record
run at ``f5b9412``), and in release 1.2 53.3 and 287.6 mW.

In shift the worst static drop is 0.19% on ``VDD`` and 0.34% on ``VSS``,
against 2%, with the same five feed points (release 1.5 record run; release
1.4: 0.22% and 0.46%).

Capture
~~~~~~~

In capture every scan group takes ``clk`` at once, so the stagger that spreads
the shift current does nothing there, and the launch and capture pulses draw
more than three times the workload's power. No simulation gives their activity, so
``make capture-ir`` sets it as follows:

- Every flop output, and every gate output in its fan-out, toggles with
  probability 0.5 on each pulse (0.5 transitions per ``clk`` period, duty
  0.5). The data inputs do the same.
- Every clock net rises and falls on each pulse, the gated branches and the
  SRAM clock pins included, as if every clock gate were open.
- Nets held constant in capture do not toggle. ``test_mode`` is 1, ``scan_en``
  is 0 and both resets are high, so the reset and scan-enable trees and the
  SRAM enables are still.
- The pulses come at the rate given to the check (``CAPTURE_MHZ``, 140 MHz
  unless set, 10% above the clock, which ``make signoff`` holds to the
  limit), and the power is the mean over one ``clk`` period, as if the pulses
  ran on without a break.

The table splits the power of a run at 140 MHz on the release 1.2.1 layout
(``make capture-ir``, commit ``a63b26a``). Every part but leakage scales with
the rate, and the run at 127.5 MHz gives 284.7 mW in all.

==============  ==============  ===============  ============  ==========
Group           Internal (mW)   Switching (mW)   Leakage (mW)  Total (mW)
==============  ==============  ===============  ============  ==========
registers       103             16.8             0.008         120
logic           28.2            76.5             0.013         105
clock trees     32.0            27.6             0.002         59.6
SRAMs           28.0            0                0.007         28.0
total           192             121              0.030         312.6
==============  ==============  ===============  ============  ==========

The SRAM arrays are never enabled in test mode. Their power is the internal
power of their data and mask inputs, which toggle with the logic in front of
them. The clock trees draw more than in release 1.1 (42.5 mW at 127.5 MHz).
Release 1.2 has 83 more clock gates, and this activity toggles every gated
branch.

With the same five feed points, the worst static drop on the release 1.2.1
layout is as follows (140 MHz in the record run, 127.5 MHz in a run on its
build):

=========  ===========  ===============  ===============
Rate       Power        ``VDD``          ``VSS``
=========  ===========  ===============  ===============
127.5 MHz  284.7 mW     11.40 mV, 0.95%  17.01 mV, 1.42%
140 MHz    312.6 mW     12.52 mV, 1.04%  18.68 mV, 1.56%
=========  ===========  ===============  ===============

In the 140 MHz run the worst ``VDD`` pin is a bank 0 clock buffer
(``clkbuf_2_0__f_u_bank_0___0129_``, 1,531, 288 um) and the worst ``VSS``
pin a bank 3 cell at (3,090, 268 um), both in channel 1. Release 1.2 had
18.39 mV on ``VDD`` among bank 3's cells at (2,661, 295 um) and 20.93 mV on
``VSS`` in the engine band. A layout with only the narrower via stacks, on
release 1.2's straps, reached 2.07% on ``VDD`` at a cluster of buffers in
the spine halfway between two ``VDD`` straps; the straps at half the pitch
are what took that down (``runs/2026-12-23-global-route.rst``).

The figures above are release 1.2.1's, made with the kit's cell view, in
which the grid solver sees each cell's supply pin with its stubs. That view
cuts a Metal1 rail wherever two cells' stubs from abutting rows overlap,
and shorts it wherever one pin spans the cut; on the release 1.4 layout it
cut one rail segment in the spine's channel off its strap (237 ohm across a
5 nm overlap) and read 29.86 mV (2.49%) on ``VSS`` at 140 MHz there. The
checks now give the solver each supply pin as its rail rectangle alone
(``runs/2026-12-24-capture-ir-model.rst``). With that view release 1.4
dropped 12.89 mV (1.07%) on ``VDD`` and 21.46 mV (1.79%) on ``VSS`` at
127.5 MHz, and 14.16 and 23.57 mV (1.18% and 1.96%) at 140 MHz. Most of its
``VSS`` drop lay in the north join, which carries each strap's current along
the margin to the taps; release 1.5's join with the Metal4 strip under it
(``runs/2026-12-25-north-join.rst``) drops as follows (140 MHz in the
release 1.5 record run, 127.5 MHz in a run on its build):

=========  ===========  ===============  ===============
Rate       Power        ``VDD``          ``VSS``
=========  ===========  ===============  ===============
127.5 MHz  277.7 mW     11.72 mV, 0.98%  18.84 mV, 1.57%
140 MHz    304.9 mW     12.87 mV, 1.07%  20.69 mV, 1.72%
=========  ===========  ===============  ===============

Both rails hold 2% up to 162 MHz. The worst ``VSS`` pin is a clock buffer of
the engine columns (``clkbuf_2_0_0_u_engines_u_engine_25___0002_``, 3,134,
979 um), and the worst ``VDD`` pin a buffer at the east edge (5,191,
423 um). The solver takes the platform's Metal1 to Metal5 resistances for timing, which
for Metal1 is ten times the LEF's sheet resistance, so these drops are
pessimistic on the lower metals.

Capture is held to 2% at this activity, as shift is. The drop scales with
the pulse rate, and both rails stay within 2% up to 162 MHz, above the
127.5 MHz at which capture is timed and the check's 140 MHz.

Views
-----

The hand-off views are written into ``build/views`` by ``make views`` from
the timing stage's database in ``build/flow``, and ``make signoff`` builds
them too. The LEF, the three Liberty files and ``perdido_mdec.sha256`` are
also committed under ``views/`` by ``make views-commit``. The checksum file
holds the SHA-256 of the final GDS and of the routed netlist. The GDS is
written without dates, so a rebuild from the same layout gives the same
bytes, and the sign-off holds every committed file equal to the one just
built.

==============================  ==================================================================
Step of the chip's flow         View
==============================  ==================================================================
floorplan, placement, routing   ``perdido_mdec.lef``: outline, signal pins on their edges, tap pins
                                on TopMetal1, blockages from Metal1 to TopMetal1
timing                          ``perdido_mdec_slow.lib``, ``_typ.lib`` and ``_fast.lib`` (func,
                                clocks ``clk`` and ``test_tck``), and ``perdido_mdec_func.sdc``,
                                ``_shift.sdc`` and ``_capture.sdc``, each read on its own with the
                                port delays as plain numbers
LVS                             ``perdido_mdec_pg.v`` with the ``VDD`` and ``VSS`` connections, and
                                ``perdido_mdec.gds``
simulation                      ``perdido_mdec.v`` without supplies, run with the kit's Verilog
                                models of the cells and of the two SRAMs (``FUNCTIONAL`` defined)
flat timing                     ``perdido_mdec_slow.spef``, ``_typ.spef`` and ``_fast.spef`` of the
                                routed block, with its netlist
==============================  ==================================================================

The Liberty models hold the delays without derate, so the chip applies its
own margins, and their area is the outline's. ``make check-views`` compares
each model with the routed design at its corner (ports' setup, hold and
clock to output, within 15 ps).

In gate simulation the SRAM models start from random contents, so the
simulation must let the map clear run before it sends events.

What the block does not cover
-----------------------------

- No pads, no IO cells and no seal ring. The ports are plain pins on the die
  edge.
- No TopMetal2, and so no supply straps above the tap sites.
- No fill beyond the cell fill, and no decoupling cells. DRC did not check
  density, and ran without the kit's extra rules.
- The SRAMs are the kit's macros, checked as black boxes in DRC and LVS, and
  their timing rests on the kit's abstract model, so every SRAM margin is an
  estimate.
- No defined behaviour of the functional ports in test mode, and nothing
  they carry then survives leaving it.

Open items
----------

- None from the sign-off: the release 1.5 record run (commit ``1f99a0b``)
  gave ``SIGNOFF PASS`` with 30 checks, and rebuilt the committed views,
  GDS and netlist to the same checksums.
- The sign-off's DRC leaves the kit's extra rules out at a release of this
  size. ``make drc-extra-grid`` runs them on the supply grid (no marker in
  release 1.5); the signal wires and the kit's cells are not run through
  them there.
- The route stage's global route has no overflow and the stage stops if one
  does. The incremental global routes of the timing stage start from
  routes in memory that exceed their gcell edges by 101 and then 3
  tracks, and their detailed routes end with no violation.
