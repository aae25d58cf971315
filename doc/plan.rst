Perdido-MDEC plan
=================

Perdido-MDEC finds and decodes LED markers in the output of an event camera.
The readout sends an event whenever a pixel gets brighter or darker, and a
marker shows up as a small patch of pixels that switches in a Manchester-coded
pattern at a rate set by its emitter type. The block bins the 256 x 256 pixels
into 128 x 128 cells and keeps two maps over them. One holds the time and
polarity of each cell's last transition, the other the half-bit interval of its
blinking and how stable that interval has been. A transition in a cell that
blinks steadily inside one of 16 emitter windows is classified and handed to a
pool of ``N_ENGINES`` track engines. Each engine follows one marker, averages
its centroid and slices its light into bits. A frame decoder looks for the sync
byte, the 32-bit ID and the CRC-8 in each engine's bits, and a report queue
sends one 128-bit record per decoded frame to the host.

The block is one flat level, ``perdido_mdec``, in IHP SG13G2. It runs at
127.5 MHz (7.843 ns) at the slow corner (1.08 V, 125 C), takes one event per
clock and contains 20 SRAMs and about 100,000 cells. What can be seen at the
ports and registers is specified in ``interface.rst``, and the RTL units with
the signals between them in ``units.rst``.

Units
-----

=========================  ==========================================================  =======
Module                     Function                                                    Cells
=========================  ==========================================================  =======
``mdec_ingress``           input buffer behind ``evt_ready``, type decode, time base,  1,500
                           issue of words and configuration packets
``mdec_config``            emitter windows, thresholds, drop counters, register reads  1,500
``mdec_map_ctrl``          bank decode, bank port schedule, map clear after reset      1,000
``mdec_map_bank`` x 8      read, capture, lane select, forwarding, update, write       15,200
                           register and write of one bank of both maps (1,900 each)
``mdec_classifier``        stable interval against the 16 windows, emitter class       1,500
``mdec_track_engine`` x N  centroid, distance test, update, Manchester slicer with     70,000
                           its own edge timer, retire timer (1,750 each, N = 40)
``mdec_engine_bus``        broadcast along the band, cluster and global winner select  4,000
``mdec_track_manager``     spawn, join, merge, retire                                  3,000
``mdec_frame_decode``      bit queue, bit history in two 64x64 SRAMs, sync, ID, CRC-8  3,000
``mdec_report_queue``      64-record FIFO in two 64x64 SRAMs, output stream, pending   1,500
                           status record
``mdec_test_ctrl``         test control register on ``test_tck``                       300
``mdec_clock_phase``       shift phase divider and the four group clock muxes          100
wrappers                   ``mdec_sram_512x64``, ``mdec_sram_64x64``,
                           ``mdec_clock_gate``, ``mdec_clock_mux``, ``mdec_sync``,
                           ``mdec_reset_sync``
total                                                                                  102,600
=========================  ==========================================================  =======

The estimate comes to 32,600 + 1,750 N cells. The estimated 1.8 mm2 of cell
area over 102,600 cells is 17.5 um2 a cell on average, and that figure sizes
the regions of the floorplan below.

``N_ENGINES`` (16 to 48, planned 40) is the one sizing parameter. At the first
synthesis it is set to the value whose cell count comes nearest 100,000. By the
estimate alone 39 would come nearest, which is well inside the estimate's
error, so the count per engine from synthesis decides. The cell area and the
outline are set again at RTL freeze.

The map bank comes first in the RTL, because its port schedule carries the
throughput, and then the engine with the winner select.

Pipeline
--------

A word is issued from the input buffer in cycle i, and edge k is the end of
cycle i + k. The registers at each edge are listed in ``units.rst``. The table
below shows where they stand on the floorplan.

====  ===============================================  =================================
Edge  Registered                                       Place
====  ===============================================  =================================
0     issued word with bank, word and lane             spine, south end
1     SRAM read of both maps of the bank               rows A and B, or row C
2     read data, at the SRAM pins                      channel 1, or band above row C
3     SRAM write of both new entries, bank result      channel 1, or band above row C
4     classified event                                 spine, top
5     event at each cluster of eight engines           engine band
6     distance and match                               every engine
7     cluster winner                                   each cluster
8     global winner, then update, spawn, join, retire  every cluster, then the engines
9     merge flags, bit record                          engines, frame decoder
10    merge free                                       manager, band centre
====  ===============================================  =================================

Issue and latency
~~~~~~~~~~~~~~~~~

Map write-back must complete within 6 cycles of the cycle a in which the event
is accepted, and the track update within 10. The write lands at edge 3, or at
edge 4 when a read of its bank takes the port, and the update at edge 8. So
both bounds hold when every event is issued by cycle a + 2::

    write-back   i + 4 <= a + 6
    update       i + 8 <= a + 10

A word can be issued at a + 1 at the earliest, and an event waits one cycle
more when the word issued just before it was an event to the same bank. If the
input buffer simply filled, a run of events to one bank would fall one cycle
further behind with each event. The block therefore raises ``evt_ready`` for a
cycle only when the buffer is empty at its start or the word it holds is
issued in that cycle. An accepted event then waits behind at most a word that
leaves in the cycle of acceptance, and is issued at a + 1, or at a + 2 after
an event to the same bank. For example, events to bank 5, 5 and 5 offered from
cycle 0 on are accepted in cycles 0, 1 and 3 and issued in cycles 1, 3 and 5.
A configuration word waits up to 11 cycles for the engine stage to drain and
keeps ``evt_ready`` low meanwhile, so the event behind it is only accepted
when it can go on. The latency assertions in ``perdido_mdec.sv`` check both
bounds on every event.

Bank port schedule
~~~~~~~~~~~~~~~~~~

Each bank has one SRAM port per map, and a read always takes it. A write that
meets a read of its bank waits one cycle in the bank's write register. That
next cycle is always free, because reads of one bank are at least two cycles
apart. For example, with events to banks 0, 1, 2 and 0 issued in cycles 0 to 3,
event 0 writes bank 0 at the end of cycle 3 and event 3 reads it at the end of
cycle 4, so nothing waits. With banks 0, 1 and 0 in cycles 0 to 2, event 2
reads bank 0 at the end of cycle 3, just when event 0 would write it, so event
0's write moves to the end of cycle 4. The next read of bank 0 can come at the
end of cycle 5 at the earliest.

The update at edge 3 forwards from the write register and from every older
event to the same cell that is still in flight. A write replicates the 16-bit
entry to all four lanes of the word and masks the other three, so only a
collision on the same cell needs forwarding.

Nothing stalls after issue. A full bit queue or report queue drops and counts,
so the event stream never waits for the host.

Engine stage
~~~~~~~~~~~~

The classified event is registered at the top of the spine at edge 4 and at
each cluster at edge 5 (six clusters for 48 engines). At edge 6 every engine
holds its distance and match, and at edge 7 each cluster holds its winner. In
cycle 8 the cluster winners are broadcast along the band, and every cluster
picks the global winner itself and enables its own engine. The manager decides
a spawn or a join in the same cycle. Meanwhile every engine computes its next
state from its own live registers and the event, and the late enable only
opens its clock gate.

Because the update is computed in the cycle in which it is written, it always
starts from whatever was written last, be it the previous event's update, a
spawn or a merge. Nothing is prepared ahead, so an idle engine whose clock is
gated loses nothing. Because each cluster selects for itself, the winners cross
the band once, about 4.5 mm between the outer clusters, instead of going to the
centre and back. This broadcast is still expected to set the critical path of
cycle 8.

The match test sees engine state as of edge 5, so an event does not see what
the two events issued before it did. An unmatched event is compared with the
spawns of those two events and joins such an engine instead of spawning again.
An event whose winner was freed or respawned after its match test is dropped,
and a freed engine takes a spawn only after three cycles free. The exact rule
is in ``interface.rst`` (Engine visibility).

Memories
--------

==========================  ===============================  ==============================================
Instance                    Macro                            Use
==========================  ===============================  ==============================================
``u_bank[b].u_last`` (8)    RM_IHPSG13_1P_512x64_c2_bm_bist  last-transition map, bank b
``u_bank[b].u_period`` (8)  RM_IHPSG13_1P_512x64_c2_bm_bist  period map, bank b
``u_frame.u_hist[0]``       RM_IHPSG13_1P_64x64_c2_bm_bist   last 64 bits of each engine, word = engine
``u_frame.u_hist[1]``       RM_IHPSG13_1P_64x64_c2_bm_bist   bit count of each engine
``u_report.u_fifo[0]``      RM_IHPSG13_1P_64x64_c2_bm_bist   report FIFO, low 64 bits of each record
``u_report.u_fifo[1]``      RM_IHPSG13_1P_64x64_c2_bm_bist   report FIFO, high 64 bits of each record
==========================  ===============================  ==============================================

Each map entry is 16 bits, ``{pol, t[14:0]}`` in the last-transition map and
``{stab[3:0], half[11:0]}`` in the period map, four entries to a 64-bit word.
A cell ``(cx, cy) = (x >> 1, y >> 1)`` lies in bank ``{cy[0], cx[1:0]}``, word
``{cy[6:2], cx[6:3]}`` and lane ``{cy[1], cx[2]}``, so the eight cells of a
4 x 2 tile fall in eight different banks and a marker's neighbouring cells
spread over all of them. For example, pixel (37, 90) is cell (18, 45), which
is bank 6, word 11 x 16 + 2 = 178, lane 0. Eight banks of 512 words with four
lanes hold exactly the 16,384 cells.

After reset both maps and the frame decoder's history are cleared, two banks of
both maps at a time, which takes 4 x 512 = 2,048 cycles. Four writes a cycle is
the same SRAM activity as the workload's two reads and two writes, so the clear
is no power peak. The SRAM models start from random contents in gate
simulation, so nothing may depend on the arrays before the clear.

The wrappers tie A_BIST_EN low and A_DLY high. In test mode they hold A_MEN
low and replace the read data by the wrapper's own write data (see Test).

Clocks and modes
----------------

==========================  ==================================  ============================  ===============
Clock                       Source                              Period                        Modes
==========================  ==================================  ============================  ===============
``clk``                     port ``clk``                        7.843 ns                      func, capture
``clk``                     port ``clk``                        10 ns (tester)                shift
``shift_ph0`` to            divider flops, one per group        40 ns, 50% duty, rising 10g   shift
``shift_ph3``                                                   ns after ``shift_ph0``
``test_tck``                port ``test_tck``                   50 ns, asynchronous to        all
                                                                ``clk``
==========================  ==================================  ============================  ===============

=======  =============  ===========  ==================================================
Mode     ``test_mode``  ``scan_en``  What is timed
=======  =============  ===========  ==================================================
func     0              0            functional paths at 7.843 ns
shift    1              1            chains on the phase clocks, edges 10 ns apart
capture  1              0            functional paths at 7.843 ns with the SRAM bypass
=======  =============  ===========  ==================================================

Every register belongs to one of four phase groups, the quarters of the strip
from west (group 0) to east (group 3). Its clock comes from its group's mux in
``mdec_clock_phase``, which passes ``clk`` outside shift and the group's phase
in shift. In func and capture the four group trees are one clock, balanced
together from the ``clk`` root, so paths between groups see ordinary skew. The
divider and the four muxes sit together at the clock root beside the ``clk``
pin, so that the muxes see the same ``clk`` arrival.

``test_tck`` clocks only ``mdec_test_ctrl``, which is placed at the west pins.
Its ``test_mode`` reaches the core through a two-flop synchronizer on ``clk``,
and sign-off sets ``test_mode`` by case analysis on the synchronizer output.

Test
----

The shift sequence seen from the tester is in ``interface.rst`` (Test). This
section covers how it is built.

Shift phases
~~~~~~~~~~~~

The phases come from four flops on ``clk``. Flop 0 takes the inverse of
flop 1 and each other flop takes the one before it, so flops 0 and 1 form a
Johnson counter with a period of four ``clk`` cycles, and flops 2 and 3 repeat
flops 0 and 1 two cycles later. Phase g is flop g. The divider is cleared
asynchronously while shift is off, so every phase starts low:

=================  ======  ======  ======  ======  ======  ======
``clk`` edge        1       2       3       4       5       6
=================  ======  ======  ======  ======  ======  ======
``shift_ph0``      rise            fall            rise
``shift_ph1``              rise            fall            rise
``shift_ph2``                      rise            fall
``shift_ph3``                              rise            fall
=================  ======  ======  ======  ======  ======  ======

Every phase edge is made by a rising edge of ``clk``, so at the divider no
edge of a group lies closer than 10 ns to an edge of its neighbours. Groups 0
and 2 switch in the same instant, one rising and the other falling, and so do
groups 1 and 3. They are not neighbours on the strip.

Chains
~~~~~~

There are 16 chains, four in each group. Chain ``4g + i`` runs from
``scan_in[4g + i]`` to ``scan_out[4g + i]`` and is timed against
``shift_ph<g>``. The RTL connects each unit to the group of its planned
quarter. The scan stage swaps the flops for scan flops after the floorplan and,
after the first global placement, moves registers across the group boundaries
(a functional clock gate moves with its registers) until the groups hold equal
numbers of scan flops within 1%. A gate goes to the group that holds the
median x of its flops, and where the gated flops alone would pass a group's
share, the gates nearest its boundary go on to the next group. It then
stitches each group's flops into four chains in placement order, equal
within one flop. Any two chains therefore differ by at most 1% plus one
flop, inside the 2% target. The divider, the
muxes, the synchronizers and the ``test_tck`` domain are not scanned.

Balanced chains stitched in placement order, and controlled skew between the
shift domains, follow "Design-for-Test for Digital IC's and Embedded Core
Systems", Chapter 3, Scan Architectures and Techniques.

``scan_en``
~~~~~~~~~~~

The tester changes ``scan_en`` only while ``clk`` is stopped low. Both inputs
of every group mux are low then, so no group sees an extra or a short edge,
and because the divider is cleared while shift is off, the first ``clk`` edge
of every shift clocks group 0. ``scan_en`` is held by case analysis in func (0)
and shift (1). In capture it is timed from the port to every scan-enable and
test-enable pin, with the group muxes held on their select pins, as an input
on ``clk`` with 1 ns outside the block (see Budgets). ``scan_en`` gets a buffer
tree of its own.

Clock gates and SRAMs
~~~~~~~~~~~~~~~~~~~~~

Functional clock gates are ``mdec_clock_gate`` cells on sg13g2_slgcp_1 with
``scan_en`` on the test enable, so every gate is forced open in shift. In
capture they work as in normal operation, and idle engines stay gated. Every
gate is driven straight from its unit's group clock and clocks only scan
flops of one unit instance or engine cluster, so it never sits behind another
gate or in front of an SRAM, and it moves between groups with its flops. A
register group is gated when it has 16 flops or more and its enable is high
in under about half the cycles of the workload run. The enable must come from
a register or a few gates after one, because the gate's latch needs its
setup at the group clock.

Every engine has its own gates, and by this rule 83 more gates hold 4,823
flops in the map banks, the configuration, the frame decoder, the report
queue, the engine bus and the track manager. ``units.rst`` lists each gate
with its registers, its enable and how often that enable was high in the
workload run. Most of them open on the valid or write that loads their
registers, and the configuration and map bank gates also open in reset, so
that reset values load on a clock edge. With these gates the workload draws
89.0 mW, against 127.0 mW without them (record runs of ``b2c44b4`` and
``f5b9412``).

In test mode every SRAM has A_MEN held low, and its wrapper returns its own
A_DIN as read data. A capture therefore never reads an array, no capture is
unknown, and the logic in front of each SRAM is observed through the flops
that capture its read data.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through ``mdec_reset_sync``
(two flops on ``clk``). In test mode the core reset follows ``rst_n``
directly, so the tester holds it high during shift, and the synchronizer is
held in reset. Leaving test mode, by the register or by ``test_trst_n``, then
resets the core and reruns the map clear. ``test_trst_n`` resets only
``mdec_test_ctrl``. What each reset does at the ports is in
``interface.rst`` (Resets).

``scan_phase``
~~~~~~~~~~~~~~

``scan_phase[3:0]`` shows the four phases at the west edge. The outputs come
from the divider flops at the clock root, are low outside shift and are timed
on ``clk`` in shift. The requirements give them no budget, so this plan gives
them 3 ns outside the block (see Budgets).

Floorplan
---------

Outline
~~~~~~~

The block is a 4:1 strip between the pixel readout to the south, whose width
sets the die, and the host subsystem to the north. Its outline was set at RTL
freeze from 62% utilization of what placement put down, macros and cells
together, and is fixed from there on, since chip integration plans the strip,
the tap sites and the pins around it. The figures come from the placement of
the frozen RTL (``runs/2026-12-21-rtl-freeze.rst``)::

    placed   cells and macros                           4,179,699 um2
    core     4,179,699 / 0.62                         = 6,741,450 um2
    4:1      width  sqrt(4 x 6,741,450) = 5,192.9 um
             height 6,741,450 / 5,192.9 = 1,298.2 um
    grid     10,819 sites of 0.48 um = 5,193.12 um
             343 rows of 3.78 um     = 1,296.54 um
    core     5,193.12 x 1,296.54 um = 6,733,088 um2, 62.08% utilization

344 rows would give 61.90%, a little further from 62%. The die adds 10.08 um
to the west and east, 11.34 um to the south and 41.58 um to the north, where
the supply joins run, so it is 5,213.28 x 1,349.46 um (7.035 mm2).
``flow/settings.tcl`` holds the die and core as these numbers, and the
floorplan check holds the layout to them and reports the utilization.

The RTL changes after the freeze add cells on this outline. The map sweep took
the placed utilization to 62.82%, the retire fix (89 flops and the 16-bit age
tests of the 48 engines) to 63.01%, and the 240 spare cells, 40 of them scan
flops, to 63.08%. With the clock gates the placed layout of release 1.2 holds
1,645,764 um2 of cells and 2,603,595 um2 of macros, which is 63.11% of the
core (``make check-floorplan`` in the release 1.2 record run at ``b2c44b4``).
The check allows 61.5 to 63.5%: half a point for repair after placement, on
top of the changes so far.

The planning estimate before synthesis was larger::

    512x64   16 x 784.48 x 191.34 um  = 16 x 150,102 um2 = 2.4016 mm2
    64x64     4 x 784.48 x  64.36 um  =  4 x  50,489 um2 = 0.2020 mm2
    cells    estimate                                     1.8    mm2
    core     (2.6036 + 1.8) / 0.62                      = 7.103  mm2

The cells came out at 1.576 mm2 as placed, so the core is 5% smaller than
first planned. The 64x64 macro is 0.0505 mm2 in the kit, not the 0.03 mm2 of
the first estimate.

Rows
~~~~

The 20 SRAMs stand in three rows across the south part of the strip, and the
engines fill a band along the north. A vertical spine 150 um wide crosses the
three rows at the centre. It carries the event from the south pins to the
banks and the classifier, and the results up to the band::

    north   rpt_* at the centre, VDD and VSS tap sites at 1/10 ... 9/10
    +--------------------------------------------------------------------------+
    |  c0        c1        c2     classifier,       c2        c3        c4     |
    |                             manager, config,                             |
    |                             bus root                                     |
    |  bank 6 logic        [H1] frame         report [F1]      bank 7 logic    |
    |  [L6]      [P6]      [H0]         spine        [F0]      [L7]      [P7]  |  row C, MX
    |  [P0]      [P1]      [P2]         spine        [P3]      [P4]      [P5]  |  row B, R0
    |            channel 1, logic of banks 0 to 5                              |
    |  [L0]      [L1]      [L2]         spine        [L3]      [L4]      [L5]  |  row A, MX
    +--------------------------------------------------------------------------+
    south   clk, rst_n, evt_* at the centre      west   test_*, scan_*

``L`` and ``P`` are a bank's last-transition and period macros, ``H`` the
history and ``F`` the report FIFO macros, and ``c0`` to ``c4`` the engine
clusters. Cluster 2 is split, four engines on each side of the central units.
The drawing is not to scale. Each row starts on the row grid, so the spaces
come out slightly larger than asked. From the core's south edge up::

                          asked    on the row grid
    row A                 191.34   0 to 191.34
    channel 1             110      111.06, pin edge to pin edge
    row B                 191.34   302.40 to 493.74
    between B and C        20       20.34, back to back
    row C                 191.34   514.08 to 705.42
    engine band                    1,296.54 - 705.42 = 591.12 um

Half a row holds three macros, 3 x 784.48 = 2,353 um, in (5,193 - 150) / 2 =
2,522 um beside the spine. The remaining 168 um gives a gap of about 67 um
between macros and half of that at the outer edge. The innermost macros meet
the spine, whose 150 um include their halos.

========================  =====  ================  ===========  ===========================
Macros                    Row    Slots, from west  Orientation  Pins face
========================  =====  ================  ===========  ===========================
``u_bank[0:5].u_last``    A      1 to 3, 4 to 6    MX           north, channel 1
``u_bank[0:5].u_period``  B      1 to 3, 4 to 6    R0           south, channel 1
``u_bank[6].u_last``      C      1                 MX           north, band
``u_bank[6].u_period``    C      2                 MX           north, band
``u_frame.u_hist[0]``     C      3                 MX           north, ``u_hist[1]``
``u_report.u_fifo[0]``    C      4                 MX           north, ``u_fifo[1]``
``u_bank[7].u_last``      C      5                 MX           north, band
``u_bank[7].u_period``    C      6                 MX           north, band
``u_frame.u_hist[1]``     band   above slot 3      R0           south, ``u_hist[0]``
``u_report.u_fifo[1]``    band   above slot 4      R0           south, ``u_fifo[0]``
========================  =====  ================  ===========  ===========================

Bank b of banks 0 to 5 has its two macros in the same slot of rows A and B,
facing each other across channel 1, so that both maps' read data meet in one
place. Banks 6 and 7 stand side by side in row C with their pins up, and their
logic sits in the band just above. Rows B and C stand back to back, so no pins
face the 20 um between them.

Each 64x64 pair faces itself the same way. The row C macro sits at the top of
its slot, so its pins lie level with those of its neighbours, and its partner
stands above it in the band, pins down, across a 60 um channel (61.92 um on
the row grid). The partner spans 767.34 to 831.70 um, so it reaches 126 um
into the band. Neither macro has its pins under the other.

The SRAMs block Metal1 to Metal4, so nothing crosses them below Metal5. Macros
are placed by query in readable scripts, on the manufacturing grid, with halos
of at least 20 um.

Regions
~~~~~~~

With 17.5 um2 a cell, the regions fill as follows:

================  ==============================================  ======  ==========  ===========
Region            Units                                           Cells   Area        Utilization
================  ==============================================  ======  ==========  ===========
channel 1         banks 0 to 5                                    11,400  0.320 mm2   62%
engine band       engines, bus, manager, classifier, config,      88,300  2.758 mm2   56%
                  frame decoder, report queue, banks 6 and 7
spine             ingress, map control, clock phase                2,600  0.078 mm2   59%
================  ==============================================  ======  ==========  ===========

Channel 1 holds 18 rows of cells (68.04 um) between the 20 um halos, under the
784.48 um of each bank, so 6 x 784.48 x 68.04 um = 0.320 mm2. It is the densest
region and the first place to look for congestion. The band is 5.193 mm wide
and 0.571 mm tall above the halo of row C (2.966 mm2), less 2 x 824.48 x 126.28
um = 0.208 mm2 where the two 64x64 partners and their halos reach into it. The
spine counts the 110 um between the halos over the 705 um of the three rows.
The gaps between macros are not counted. The test control register (300 cells)
sits at the west pins.

Placement
~~~~~~~~~

Two kinds of place in the rows reach the rest of the block only through
narrow routing, and the placer is kept out of both. The lower small SRAM of
each pair sits at the top of its slot in row C, which leaves a pocket about
127 um tall under it, and between the two pairs the spine is the only way
north below Metal5. Cells of the engine band that spill into the pockets or
the spine reach their cluster only through the spine. The gaps between two
SRAMs of a row hold only about 27 um of rows between the halos, and with
the spine closed the placer moved the ingress into the gap between the
macros of banks 3 and 4, where it overflowed instead.

The placement stage finds these places from the SRAMs by query and puts
keep-outs over them:

- the pockets under the lower small SRAMs and the spine between them
  (1,726.72 to 3,486.24 um by 505.42 to 652.40 um),
- the spine from there up to the halo of the partner SRAMs (2,531.20 to
  2,681.76 um by 652.40 to 863.04 um),
- every gap between two SRAMs of a row that is narrower than the spine (12
  gaps).

The target density is 0.65 (``place_density`` in ``flow/settings.tcl``). At
0.72 the middle of the band filled to the target and both ends stayed empty,
and the route stage kept only +0.070 ns on the merge broadcast. Right after
global placement the divider and the group muxes (``u_clock_phase``) are moved
to the ``clk`` pin, where the tree stage puts them anyway, so that the scan
enable tree and the repair are built from their final place.

In release 1.1, without these, 3,500 engine cells stood below the band and the
route stage began with a global route overflow of 108 tracks in 90 gcells.
With them no engine cell stood below the band
(``runs/2026-12-23-placement.rst``), and on the release 1.2 layout the
overflow is 10 tracks in 10 gcells, each a single Metal2 edge one track over
its adjusted capacity (route stage log of ``b2c44b4``). Fixed regions for each
cluster of eight engines were tried and made every wire longer, so the engines
are placed freely.

Pins
~~~~

=============  ========================================================================
Edge           Ports
=============  ========================================================================
south, centre  ``clk``, ``rst_n``, ``evt_data[31:0]``, ``evt_type[1:0]``, ``evt_valid``,
               ``evt_ready``
north, centre  ``rpt_data[63:0]``, ``rpt_last``, ``rpt_valid``, ``rpt_ready``
north          ``VDD`` and ``VSS`` tap sites at 1/10, 3/10, 5/10, 7/10 and 9/10 of the
               die width (x = 521, 1,564, 2,607, 3,649 and 4,692 um)
west           ``test_tck``, ``test_trst_n``, ``test_tms``, ``test_tdi``, ``test_tdo``,
               ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_phase[3:0]``
east           none
=============  ========================================================================

Every port is registered next to its pin, except ``scan_phase``, which comes
from the divider at the clock root. The scan chains of group 3 start and end
about 4 mm from their west pins, which the 20 ns scan budgets easily cover.

Power grid
~~~~~~~~~~

The grid uses Metal1 to TopMetal1 and never TopMetal2, which belongs to the
chip. Metal1 rails run along the cell rows. TopMetal1 straps, 5 um wide, one
pair of ``VDD`` and ``VSS`` every 37.8 um (10 rows), run north to south over
the whole die. They reach the rails through via stacks where they cross
them, each held to 8 columns of cuts in the middle of its strap. A stack
across a strap's full width would put pads on Metal2 to Metal5 at every
rail of its net, so that no vertical Metal2 or Metal4 track under the strap
could pass; with 10 um straps every 75.6 um such stacks took 26% of those
tracks, and every edge over capacity in release 1.2's global route lay
under a strap. The 8-column stacks leave about a third of each strap's
width to the routes (``runs/2026-12-23-global-route.rst``). The narrower
straps at half the pitch keep the TopMetal1 area of the earlier ones and
halve the rail between two straps of a net, which is what holds a cluster
of strong buffers between straps within the capture limit.
Over the SRAMs, Metal5 straps 3 um wide at a 15 um pitch run east to west and
pick up the macros' Metal4 supply stripes (``VDD!`` and ``VDDARRAY!`` to
``VDD``, ``VSS!`` to ``VSS``), and join the TopMetal1 straps above them.

The regular pitch does not follow the macro slots, so in a column between
two macros a rail can have no strap over the 27 um of rows left between the
halos. Left alone, pdngen fills in a narrow strap there that ends at the
bank channel and the band, and the column's current has to leave through
the rails at its ends. The floorplan therefore finds the columns from the
placed macros and gives each rail that no regular strap reaches a column
strap, 6 um wide, from the south edge to the north join. It is placed over a
halo where the regular straps leave room and overlaps the rows by 1 um,
because pdngen then stretches the column's rails out to it. A column strap
keeps 3.5 um from every other strap, because pdngen drops a strap that
comes closer without a message, and the floorplan fails when one is
missing. With the macros where they are and the 37.8 um pitch, ``VSS``
gets one in the column between slots 0 and 1 of the west half and ``VDD``
one in the column between slots 1 and 2 (at 75.6 um, ``VSS`` needed three).

In the release 1.2.1 record run (``a63b26a``) the worst workload drop
is 0.28% on ``VDD`` and 0.42% on ``VSS``, against the 1.6% limit below, and capture holds 2% up to 179.5
MHz (release 1.2: 0.31% and 0.39%, 160.5 MHz). Release 1.1, without the
column straps, had 1.11% on ``VSS`` at a clock buffer in a column and held
capture only up to 132.5 MHz (``runs/2026-12-23-supply-grid.rst``).

The straps of each rail are joined in the north margin, where the chip's
TopMetal2 lands on five tap sites per rail. The two joins cannot cross on
TopMetal1, so the ``VSS`` join runs on Metal5 across the margin and the ``VDD``
join on TopMetal1 above it. The ``VSS`` straps stop 16 um above the core, short
of the ``VDD`` join, and drop to Metal5 there. The kit asks for slits in metal
wider than 30 um, so the ``VSS`` join is 29.5 um tall, with a Metal4 strip as
tall under it, tied to it by Via4 arrays every 18.9 um, to carry part of the
current along the margin; the strip keeps 345 um clear of the north pins on
each side, where their wires come in on Metal4. Each ``VSS`` tap site is the end
of the ``VSS`` strap nearest its place, and each ``VDD`` tap site a 20 um wide
stretch of the ``VDD`` join. The south edge, beside the array's analog supply,
has no taps, so the current for row A travels nearly the full 1.30 mm of
TopMetal1. Sign-off feeds each rail at exactly the five tap sites and nowhere
else.

Budgets
-------

SRAM figures
~~~~~~~~~~~~

The SRAM figures come from the kit's Liberty files of the two macros at the
slow (1.08 V, 125 C) and fast (1.32 V, -55 C) corners. They rest on the kit's
abstract timing model of the macros, so they and every margin derived from
them are estimates. Setup and hold are the table entries at the smallest slews
and are the same for both macros within 1 ps. Hold grows with the clock slew,
by up to 0.06 ns at a 0.2 ns clock slew, so the SRAM clock pins must see sharp
edges.

==================================  ===============  ===============
Figure (estimate)                   slow             fast
==================================  ===============  ===============
512x64 read, A_CLK to A_DOUT        6.31 to 6.73 ns  2.32 to 2.48 ns
64x64 read, A_CLK to A_DOUT         5.04 to 5.46 ns  1.85 to 2.01 ns
setup of A_MEN, A_WEN               0.46 ns          0.21 ns
setup of A_REN                      0.13 ns          0.08 ns
setup of A_ADDR                     -0.59 ns         -0.18 ns
setup of A_DIN, A_BM                -0.82 ns         -0.26 ns
hold of A_DIN, A_BM                 1.05 ns          0.41 ns
hold of A_ADDR                      0.85 ns          0.34 ns
hold of A_MEN, A_WEN, A_REN         0.42 ns          0.19 ns
==================================  ===============  ===============

The flop figures below come from the kit's standard-cell Liberty for the scan
flop sg13g2_sdfrbpq_1: setup 0.34 ns at slow, clock to output at least 0.27 ns
at slow and 0.12 ns at fast.

SRAM read
~~~~~~~~~

The read data go straight into flops at the SRAM pins. At slow, with the
slowest entry of the 512x64 table and the 5% derate::

    period                                 7.843
    setup uncertainty                     -0.235
    read, 6.725 x 1.05                    -7.061
    capture flop setup                    -0.342
    left for wire, bypass mux and skew     0.205 ns
    with the SRAM clocked 1.0 ns early     1.205 ns

The 64x64 read (5.464 x 1.05 = 5.737 ns) leaves 1.529 ns before the early
clock. The slowest table entry assumes a 0.6 ns clock slew and 64 fF of load,
so the real read is shorter. All of these are estimates.

SRAM input hold and the early SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the SRAMs on the same clock as their registers, every data, mask and
address input needs a delay after the launch flop::

                                        slow    fast
    hold of A_DIN and A_BM              1.05    0.41
    hold uncertainty                    0.05    0.05
    launch clock to output             -0.27   -0.12
    delay still needed                  0.83    0.34 ns

One sg13g2_dlygate4sd3_1 gives 0.54 to 0.70 ns at slow, so each input needs
two. The macros have 16 x 140 + 4 x 137 = 2,788 such inputs (address, data,
mask and the three enables), and 2 x 2,788 x 16.33 um2 = 91,000 um2 is 5.1% of
the cell area against the 2% allowed. Even one pair of cells per net ahead of
the four-lane fan-out of the map data would take 1,060 x 2 x 16.33 = 34,600
um2, or 1.9%, nearly all of the budget.

So every SRAM is clocked early, about 1.0 ns before the registers around it at
slow. Its clock pin hangs from a higher level of its group's tree. Clock buffer
delays scale from slow to fast by about 2.3 (0.272 / 0.118 for the flop's clock
to output, 0.538 / 0.240 for the delay cell), so the early clock is about
0.43 ns at fast. The hold requirement scales by 1.05 / 0.41 = 2.6, close
enough for the early clock to track it::

                                        slow    fast
    hold and uncertainty                1.10    0.46
    early clock, 1.0 and 0.43 x 0.95   -0.95   -0.41
    left for clock to output            0.15    0.05
    clock to output x 0.95              0.26    0.11
    margin before any wire             +0.11   +0.06 ns

The inputs pay for it in setup. From a register to A_MEN or A_WEN there are
7.843 - 0.235 - 1.0 - 0.46 = 6.15 ns at slow, 5.86 ns before the derate, for
clock to output, logic and wire. The read data gain the same 1.0 ns (above).
On the return side, the fastest read (1.85 ns at fast) less the 0.43 ns early
clock stays far above the capture flop's hold. The margins at both corners are
shown in the clock tree run's record in ``runs/``.

Ports
~~~~~

Budgets count from the mean clock arrival at the port registers. The time
inside the block is the period less the outside budget and the 235 ps setup
uncertainty. With the 5% derate on the path inside, the delay before derate
must stay under that figure divided by 1.05. For an input it covers the pin
buffer, the wire and the register's setup, and for an output the clock to
output, the wire and the drive of 10 fF (20 fF on ``rpt_*``):

==========================================  ==========  =======  =========  ========
Ports                                       Period      Outside  Inside     /1.05
==========================================  ==========  =======  =========  ========
``evt_data``, ``evt_type``, ``evt_valid``   7.843 ns    3.5 ns   4.108 ns   3.912 ns
``evt_ready``                               7.843 ns    3.1 ns   4.508 ns   4.293 ns
``rpt_data``, ``rpt_last``, ``rpt_valid``   7.843 ns    3.9 ns   3.708 ns   3.531 ns
``rpt_ready``                               7.843 ns    3.9 ns   3.708 ns   3.531 ns
``scan_in``, ``scan_out`` (phase clocks)    40 ns       20 ns    19.765 ns  18.824 ns
``test_tms``, ``test_tdi``, ``test_tdo``    50 ns       20 ns    29.765 ns  28.348 ns
``scan_phase`` (``clk`` in shift)           10 ns       3 ns     6.765 ns   6.443 ns
``scan_en`` (``clk`` in capture)            7.843 ns    1 ns     6.608 ns   6.293 ns
==========================================  ==========  =======  =========  ========

Hold is checked against inputs that change at 0 ns, so a port register whose
clock arrives late must have that much more delay in front of it.

Shift separation
~~~~~~~~~~~~~~~~

At the divider each phase edge is at least 10 ns from every edge of the
neighbouring groups. At the flops they must stay at least 8 ns apart, which
leaves 2 ns for the trees. For groups g and g + 1, the latest arrival in either
group less the earliest in the other must stay within 2 ns, for rising and for
falling edges, at both corners. The 2 ns covers the difference of the two
trees' insertion delays, the skew inside each tree, the 5% derate on the trees
below the common root and the difference of rise and fall. For example, two
trees of 2.0 to 2.15 ns insertion would use 2.15 x 1.05 - 2.0 x 0.95 = 0.36 ns.

Hold buffers
~~~~~~~~~~~~

2% of 1.8 mm2 is 36,000 um2. One sg13g2_dlygate4sd3_1 is 4.32 x 3.78 um =
16.33 um2 in the kit's LEF, so the budget is 36,000 / 16.33 = 2,204 such
cells. Every cell that is added only to fix hold counts against it. The figure
is set again from the cell area at RTL freeze.

IR drop
~~~~~~~

Static drop is proportional to the current, and at a fixed supply the current
is proportional to the power. 2% at 1.25 times the peak is therefore
2% / 1.25 = 1.6% at the peak, which is the sign-off limit. At the typical 1.2 V
that is 0.016 x 1,200 = 19.2 mV on each rail, for the ``VDD`` droop and the
``VSS`` rise alike. The peak is the sustained workload with every engine
tracking (see Runs), because idle engines are clock-gated and a workload with
fewer tracked markers draws less.

The shift case, 50% toggle on scan data with the phases at 25 MHz, is a
separate analysis with the same five feed points, within 2% (24 mV) at that
activity. Capture, with every group on ``clk`` at once, is a third one
(``make capture-ir``). Its activity is an assumed bound rather than a
measured workload, so it too is held to 2% at that activity, at the capture
rate that the tester is given (``CAPTURE_MHZ``, 127.5 MHz). The check fails
when either rail is over at that rate. It also prints the highest rate within
2%, and when the given rate fails it solves both rails again at that slower
rate and prints it as the tester's rule once it holds. A slower rule then
goes into ``CAPTURE_MHZ`` and the tester's sequence in ``integration.rst``
together. These limits cover the block's own grid from its tap sites down. The
drop in the chip's TopMetal2 above the tap sites adds to it and comes out of
the chip's own share.

Runs
----

``runs/`` keeps the table of runs and a record of every run that decides
something, and a figure of this plan that comes from a run names it. The
first synthesis set ``N_ENGINES`` and the cell area, and the clock tree run
shows the SRAM margins at both corners.

The level ``perdido_mdec`` is configured in ``signoff/perdido_mdec.toml``,
which includes the locked ``signoff/perdido_mdec.limits.toml``. The modes are
``func``, ``shift`` and ``capture``, and the clocks ``clk``, ``shift_ph0`` to
``shift_ph3`` and ``test_tck``. The testbench's sustained workload places
``N_ENGINES`` emitters at distinct places, each blinking its ID within its
window and tracked through the whole measurement window, while the source
offers one event every cycle from uniformly random banks with no two
consecutive events in one bank. It prints ``FIGURE event_rate_pct N``, the
events accepted per hundred cycles over the window (at least 99.5), and
``FIGURE engines_tracking N``, which must equal ``N_ENGINES``. Its activity
gives the power for the IR analysis.

Open points
-----------

The maps keep 15 bits of time, which wrap every 32,768 us, so a lamp that
changes every 33,768 us would look like a steady 1,000 us emitter. Each bank
therefore sweeps its last-transition SRAM on port cycles that events leave
free, one word per credit, every 8 cycles in traffic and every 4 while
``evt_ready`` is held for the sweep. An entry 16,384 us or more older than the
stream time gets the time 8,192 us before it. No accepted event ever waits for
the sweep, so the latency bounds hold for every event. Instead ``evt_ready``
stays low in two cases. After an event that jumps in time (earlier than the
event before it, or 4,096 us or more after it), which carries a flag that puts
its own entry out of range, it stays low for the drain of 11 cycles and a
forced pass that rewrites every other entry, 2,067 cycles in all. It also
stays low while the next head runs 12,288 us or more ahead of the start of the
last completed pass, for at most two pass ends. Every event issued during pass
j is then under 16,384 us after the start of pass j - 1, and every visit of
pass k falls between the starts of passes k and k + 1. An entry left alone at
a visit is therefore under 32,768 us old until its next visit, and a rewritten
one under 24,576 us, so the 15-bit difference is always the true age. The
details are in ``units.rst``. In the sustained workload a pass takes somewhat
over 4,096 cycles, about 4 ms of stream time, so the second hold does not
arise.

The cell area, the outline and ``N_ENGINES`` (48) were set again at RTL freeze
(``runs/2026-12-21-rtl-freeze.rst``). The budgets of ``scan_phase`` and of
``scan_en`` in capture are this plan's choice, since the requirements give
none.