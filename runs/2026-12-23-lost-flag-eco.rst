Release 1.3: the lost flag in metal only
========================================

Release 1.3 adds the ``lost`` flag to bit 102 of every marker report (bit
[38] of the second beat) without touching the base layers of release 1.2.1.
The flag is carried by spare group 15 and new wiring on Metal1 to Metal4,
with one net, ``lost_record``, crossing the SRAMs on TopMetal1 to the FIFO's
data pin. No cell is added, removed, moved or resized, and the supply grid
and every other net's wiring above Metal4 are those of release 1.2.1.

Start
-----

``make`` builds release 1.2.1's layout from ``base/files.f`` (release
1.2.1's RTL, whose report queue is kept in ``base/rtl/``) with the flow of
release 1.2.1, then writes its GDS and compares it with the released
checksum in ``base/perdido_mdec.sha256``. The change stage starts only when
they are equal. The first build of this release printed::

  same_sum: build/flow/base.new.gds equals perdido_mdec.gds of base/perdido_mdec.sha256 (3fee95bf59cfb8ed585198407cefcb0d3e16589a4131d12314a4fafa9fbc27ba)

``make base-gds-fails`` shows the comparison failing on a checksum with its
first digit changed and on a missing GDS, and CI runs it.

Trace through the release 1.2.1 netlist
---------------------------------------

The terms were read from the routed netlist of release 1.2.1
(``build/flow/final.v`` of the base build), with their places from its DEF.

=====================  ======================================  ============================  ===============
Term                   Net in release 1.2.1                    Driver, place (um)            Setup slack
=====================  ======================================  ============================  ===============
drop (set)             ``u_report._0868_``, D of               ``u_report._1612_`` (and2),   6.122 ns
                       ``report_drop``                         2877, 911
write, inverted        ``net19462``, cells only               ``rebuffer19462`` (inv_1),    1.726 ns
                                                               3081, 745
frame_ready            ``net7173``                             ``rebuffer7173`` (buf_1),     2.983 ns
                                                               2880, 888
data pin of bit 102    A_DIN[38] of ``u_report.u_fifo[1]``,    ``u_report.u_fifo[1].         none
                       ``net24216``                            u_macro_24216`` (tielo),
                                                               3183, 752
=====================  ======================================  ============================  ===============

The slack is the flow's at the slow corner, on the release 1.2.1 database
for the drop and frame_ready and with the change in place for the write.
The drop term is ``frame_valid & record_count[6]``, which the queue already
builds for ``report_drop``. A marker report enters when ``write`` is high and
``frame_ready`` is high (a status record enters only when ``frame_ready`` is
low). The flag's next state and the data bit are then::

  lost_next = drop | (lost & ~(write & frame_ready))
            = drop | (lost & ~frame_write),  frame_write = ~(~write | ~frame_ready)
  bit 102   = lost & frame_ready

The nearest spare group to the report queue is group 15, at the registers of
map bank 3 (2897, 262 um), about 650 um south of the queue's logic. The other
groups lie 1,000 um or more away.

Clock and reset of the flag
---------------------------

``spare_15_7`` is clocked by ``clknet_leaf_113__1061_``. That leaf's tree
goes up through buffers only to ``u_clock_phase.g_group[3].u_mux``, the group
3 clock mux, which is also the root of the clock of every ungated register of
the report queue (``report_drop`` is on ``clknet_leaf_49__1061_`` of the same
tree). No clock gate lies on the path, so the flop is clocked in every cycle
of ``clk`` in func and capture, which includes every cycle in which a marker
report can be dropped or enter. Its ``RESET_B`` is on ``net15722``, a leaf
of the tree from ``_1088_`` (the core reset after the reset synchroniser and
its test mux), the reset of every register of the report queue. The leaf
had 6 loads and now has 7.

Cells and nets
--------------

======================  ===============  ======================================  ===========================
Cell                    Kind             Inputs                                  Output net
======================  ===============  ======================================  ===========================
``spare_15_0``          inv              frame_ready (``net7173``)               ``lost_status_enter``
``spare_15_4``          nor2             ``net19462``, ``lost_status_enter``     ``lost_frame_write``
``spare_15_5``          nor2             ``lost_n``, ``lost_frame_write``        ``lost_hold``
``spare_15_6``          mux2             S ``lost_hold``, A0 drop, A1 high       ``lost_next``
                                         (``spare_15_high``)
``spare_15_7``          scan flop        D ``lost_next``, RESET_B ``net15722``   Q ``spare_15_q7``,
                                                                                 Q_N ``lost_n``
``spare_15_2``          nand2            ``spare_15_q7``, frame_ready            ``lost_record_n``
``spare_15_1``          inv              ``lost_record_n``                       ``lost_record``, to A_DIN[38]
======================  ===============  ======================================  ===========================

The flop's Q still feeds the scan input of ``spare_15_8``, so the chain is
unchanged. The tie cell of A_DIN[38] and the tie inputs of the used gates
stay in place with fewer loads. ``spare_15_3`` (nand2) and ``spare_15_8``
are still free. The routed lengths, from the change stage: ``net7173``
1,505 um, ``net19462`` 1,373 um, ``u_report._0868_`` 1,307 um,
``lost_record`` 813 um and ``net15722`` 758 um, each with the branch of
release 1.2.1 included. The nets inside the group are 4 to 105 um long.

In test mode the SRAM wrapper returns its write data, so the RTL would pass
the flag on to ``stage_high[38]`` there. The stage flop's D sits at the SRAM
pins and no spare can reach it without a long detour on the read path, so
the RTL keeps release 1.2.1's term for that bit (``high_dout[38] &
~test_mode``). The first sign-off equivalence run of this layout, before
that line, failed on exactly that register::

  fail registers: 1 of 11356 registers' next states differ from the synthesised netlist: u_report.stage_high[38]

Routing
-------

Five layouts were made. Each has 0 router violations and 0 antenna
violations in the change stage.

==============================  =======  ===================  ===========  ==================================
Layout                          Nets     Layers changed       Flow setup   Result
                                changed                       (slow)
==============================  =======  ===================  ===========  ==================================
1. incremental route on the     79       Metal1 to TopMetal1  +0.074 ns    63 other nets moved, on every
   routed database                                                         layer
2. touched nets alone, others   16       Metal1 to Metal4     -1.502 ns    write and frame_ready taken from
   held                                                                    ``u_report._0135_`` and ``net7174``
3. as 2, from ``net27900`` and  16       Metal1 to Metal4     +0.074 ns    sign-off: slew at both FIFOs'
   ``net7173``                                                             A_WEN 1.828 ns, at A_DIN[38]
                                                                           0.876 ns (limit 0.595)
4. as 3, from ``net19462``,     16       Metal1 to Metal5     -0.016 ns    A_DIN[38] 0.70 ns in the flow;
   ``lost_record`` up to Metal5                                            a bank 2 SRAM path lost 90 ps
5. as 4, double spacing,        16       Metal1 to TopMetal1  +0.074 ns    A_DIN[38] 0.51 ns in the flow
   ``lost_record`` up to                 (``lost_record``
   TopMetal1                             alone above Metal4)
==============================  =======  ===================  ===========  ==================================

In the first layout the router moved 63 neighbouring nets to make way,
across every layer up to TopMetal1. The change stage therefore writes the
connected database as a DEF in which every other net becomes special wiring
(``scripts/hold_route.py``), routes the touched nets there, and splices
their wires back. In the second the long branches hung on an a21oi_1 and a
buf_1 that also drive the FIFO's write and address logic. The third layout
went to sign-off (record run at ``408e36d``), which passed every check it
reached but the electrical one. The branch on ``net27900`` loaded the
FIFOs' A_WEN pins, and ``lost_record`` ran 1,265 um around the SRAMs to its
pin. The fourth took the write inverted from ``net19462``, whose loads are
cells (limit 2.5 ns). Metal5 runs east and west over the SRAMs and cannot
shorten the way north. A path of bank 2 into its period SRAM lost 90 ps
there, to coupling from the new wires in the channel beside bank 3. The
fifth gives the touched nets the clock rule's double spacing and routes
``lost_record`` alone afterwards, up to TopMetal1. It crosses the SRAMs
straight north in 813 um, and the flow's worst slack is release 1.2.1's
again.

``scripts/def_layers.py`` compares the change's DEF with release 1.2.1's::

  def_layers: net lost_record: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
  def_layers: 16 nets differ
  def_layers: layers that differ: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

The change therefore costs the masks of Metal1 to TopMetal1 with every via
between them (Via1 to Via4, TopVia1). Fifteen nets keep to Metal1 to Metal4.
``lost_record`` needs Metal5 and TopMetal1, because its one spare driver (an
inv_2 at group 15) cannot meet the SRAM pin's slew limit of 0.595 ns over
the 1,265 um that Metal4 takes around the SRAMs, and no spare cell lies
nearer the pin. Spare cells beside the report queue and its SRAMs would
have kept the change on four metal layers.

Frozen check
------------

The sign-off command's frozen check fails on any change on the layers that
its ``layers`` entry lists. A first run with ``layers`` set to the seven
rewired layers, as first written, failed on exactly those seven::

  fail layer/Metal1: 16 changes ...
  fail layer/Via3: 10 changes ...
  fail layer/Metal4: 10 changes ...

so the configuration lists the layers that must stay as they are, Via4,
Metal5, TopVia1 and TopMetal1, with ``lost_record`` as the one exception,
and keeps the base layers, pins, pin order, outline and ports. The record
run's figures are in the section below.

Sign-off
--------

The third layout's record run (clean checkout of ``408e36d``) was stopped
after its electrical check had failed on the slews above. The fifth
layout's record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``900711b`` on 8 threads, ended::

  PASS  frozen       10 of 10 items passed, 449 s
  PASS  electrical   28 of 28 items passed, 1014 s
  SIGNOFF PASS perdido_mdec: 31 passed; not applicable: levels, faults, record

Frozen check figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 16. The rebuilt
check found the views, GDS and routed netlist equal to the committed ones,
which were made from a separate build of the same commits, so the stage
repeats exactly on 8 threads.

New paths in func mode (ns, from the sign-off's timing tables):

==========================================  ========  ========  ========  ========
Path                                        Setup     Hold      Setup     Hold
                                            slow      slow      fast      fast
==========================================  ========  ========  ========  ========
terms to ``spare_15_7/D``                   +2.632    +0.763    +5.836    +0.278
``spare_15_7`` to ``A_DIN[38]``             +4.321    +0.965    +6.283    +0.346
reset to ``spare_15_7`` (recovery/removal)  +1.618    +4.882    +5.310    +1.817
==========================================  ========  ========  ========  ========

The slew at ``A_DIN[38]`` is 0.545 ns at the slow corner against 0.595 ns.

=====================================  ==============  ==============
Figure                                 Release 1.2.1   Release 1.3
=====================================  ==============  ==============
Setup, func and capture, slow          +0.181 ns       +0.181 ns
Setup, func, slow (func alone)         -               +0.208 ns
Hold, fast                             +0.082 ns       +0.082 ns
Power over the workload window         88.05 mW        88.06 mW
Workload IR, worst rail                0.42% VSS       0.42% VSS
Shift power, IR                        52.7 mW,        52.7 mW,
                                       0.28% VSS       0.28% VSS
Capture at 140 MHz                     1.04% VDD,      1.04% VDD,
                                       1.56% VSS       1.56% VSS
Mutants, general and control           26/30, 18/20    27/30, 18/20
Wire length                            7,488,440 um    7,493,990 um
=====================================  ==============  ==============

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of ``511c76a`` (``900711b`` with the record's ``signoff.csv``) on
8 threads, with a CI run beside its first 17 minutes, took 66 minutes and
ended::

  PASS  frozen       10 of 10 items passed, 683 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS perdido_mdec: 32 passed; not applicable: levels, faults

Its rebuilt check found the views, GDS and routed netlist equal to the
committed ones, its mutant check caught 27 of 30 and 18 of 20 as in the
record run, and every project check after it passed.

Not run or not covered: the scan coverage of the flag's gates, and the
flag's data gates through the test-mode bypass (see the RTL note above).
