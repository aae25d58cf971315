Perdido-MDEC interface
======================

Perdido-MDEC takes the event stream of an event-camera readout, finds the
cells that blink at a stable rate, tracks up to ``N_ENGINES`` blinking LED
markers and decodes the Manchester-coded frame that each marker sends. Each
decoded frame leaves the block as one 128-bit report. This document gives
everything that can be seen at the ports and in the registers, exactly enough
to build a reference model and a testbench from it. ``N_ENGINES`` is 48 in
this release.

All stream ports are valid/ready interfaces on ``clk``. A word is transferred
in a cycle in which both valid and ready are high at the rising edge of
``clk``. A source may change or withdraw a word that has not been
transferred.

Ports
-----

============================  =====  ============  ==============================================
Port                          Dir    Clock         Function
============================  =====  ============  ==============================================
``clk``                       in                   core clock, 127.5 MHz; the tester's shift clock
``rst_n``                     in     async         core reset, active low
``evt_data[31:0]``            in     ``clk``       input word
``evt_type[1:0]``             in     ``clk``       word type
``evt_valid``                 in     ``clk``       input word valid
``evt_ready``                 out    ``clk``       block accepts a word
``rpt_data[63:0]``            out    ``clk``       report beat
``rpt_last``                  out    ``clk``       second beat of a record
``rpt_valid``                 out    ``clk``       report beat valid
``rpt_ready``                 in     ``clk``       host accepts a beat
``test_tck``                  in                   test control clock, 20 MHz, asynchronous
``test_trst_n``               in     async         test control reset, active low
``test_tms``                  in     ``test_tck``  test register shift enable
``test_tdi``                  in     ``test_tck``  test register serial input
``test_tdo``                  out    ``test_tck``  test register serial output
``scan_en``                   in                   scan enable (changed only with ``clk`` low)
``scan_in[15:0]``             in     phase         scan chain inputs, chain ``4g+i`` in group g
``scan_out[15:0]``            out    phase         scan chain outputs, low outside shift
``scan_phase[3:0]``           out    ``clk``       shift phase of each group, low outside shift
============================  =====  ============  ==============================================

Every input is registered next to its pin and every output comes straight from
a register, except ``scan_out``, which is gated low outside shift.

Input words
-----------

``evt_type`` selects the meaning of ``evt_data``.

========  ====================  ==================================================
Type      Word                  Fields of ``evt_data``
========  ====================  ==================================================
0         event                 [31] polarity, [30:23] y, [22:15] x, [14:0] time
1         time base             [16:0] upper time bits, [31:17] ignored
2         configuration         [31:24] address, [23:0] data
3         reserved              dropped and counted in ``type_drops``
========  ====================  ==================================================

Time is in microseconds. The event carries the low 15 bits. A time-base word
sets the upper 17 bits, so the full time of an event is
``{base[16:0], time[14:0]}`` (32 bits). The base is 0 after reset.

The stream time is the full time of the last event issued, 0 after reset.
The readout sends events in time order. An event whose full time is earlier
than the stream time starts a new stream: every map entry is then out of
range, as described under Maps.

Polarity 1 means the pixel got brighter, 0 darker. x and y address the
256 x 256 pixel array.

Configuration word
~~~~~~~~~~~~~~~~~~

Address bit 7 selects a read. With bit 7 low the word writes ``data`` into
register ``address[6:0]``; writes to a read-only or unmapped address are
ignored. With bit 7 high the word reads register ``address[6:0]`` and the
value is returned as a status record on the report stream; ``data`` is
ignored.

Report records
--------------

A record is 128 bits and leaves as two beats, the low word first. ``rpt_last``
is high on the second beat. ``rpt_data``, ``rpt_last`` and ``rpt_valid`` hold
while ``rpt_valid`` is high and ``rpt_ready`` is low. A record's first beat is
offered three or more cycles after the previous record's second beat was first
offered, so the port sends at most one record every four cycles.

Marker report (kind 0):

=========  ==========  ============================================================
Beat       Bits        Field
=========  ==========  ============================================================
0          [31:0]      marker ID
0          [63:32]     full time of the event that completed the frame
1          [10:0]      centroid x, pixels with 3 fraction bits (x * 8)
1          [15:11]     0
1          [26:16]     centroid y, pixels with 3 fraction bits
1          [31:27]     0
1          [37:32]     engine number
1          [38]        ``lost``, marker reports dropped before this one (see Report queue)
1          [39]        0
1          [43:40]     emitter class
1          [61:44]     0
1          [63:62]     kind, 0
=========  ==========  ============================================================

Status record (kind 1), the answer to a read:

=========  ==========  ============================================================
Beat       Bits        Field
=========  ==========  ============================================================
0          [23:0]      register value
0          [31:24]     0
0          [38:32]     register address ``address[6:0]``
0          [63:39]     0
1          [61:0]      0
1          [63:62]     kind, 1
=========  ==========  ============================================================

Registers
---------

=============  ======  ===========  ==============================================================
Address        Access  Reset        Register
=============  ======  ===========  ==============================================================
0x00 to 0x0F   RW      0            emitter window k: [11:0] shortest, [23:12] longest half-bit
                                    interval in us; a window with shortest 0 matches nothing
0x10           RW      16           [7:0] match radius, pixels (city-block distance)
0x11           RW      4            [7:0] merge radius, pixels (city-block distance)
0x12           RW      3            [3:0] stability needed for classification
0x13           RW      8000         [14:0] retire time, us
0x20           RO      0            [15:0] ``bit_drops``, saturating
0x21           RO      0            [15:0] ``report_drops``, saturating
0x22           RO      0            [15:0] ``type_drops``, saturating
0x23           RO      0            [15:0] ``spawn_drops``, saturating
0x24           RO      0            [15:0] ``read_drops``, saturating
0x25           RO                   [5:0] number of engines in use
0x26           RO                   [5:0] ``N_ENGINES``
=============  ======  ===========  ==============================================================

Unused bits read 0, and reads of unmapped addresses return 0.

Function
--------

The block behaves as follows for each accepted word, in stream order. The only
place where timing enters the result is the engine stage (see Engine
visibility below), and there the rule is given in cycles.

Maps
~~~~

Pixels are binned two by two into 128 x 128 cells, cell ``(cx, cy) = (x >> 1,
y >> 1)``. Every cell has a last-transition entry ``L = {pol, T}`` and a
period entry ``P = {stab[3:0], half[11:0]}``, where ``T`` is the full time of
the cell's last transition. After reset both maps are cleared to zero
(``T = 0``) before the block accepts its first word.

For each event (polarity ``p``, full time ``t``) at cell c:

1. If ``p`` equals ``L.pol`` the event is not a transition. Both entries stay
   as they are and the event is not classified.
2. Otherwise ``dt = t - L.T`` and ``L`` becomes ``{p, t}``. With
   ``h = P.half``, ``s = P.stab`` and ``q = h >> 2``:

   ================================================  ==============================
   Condition, first that holds                       New ``P``
   ================================================  ==============================
   ``L`` out of range, ``dt == 0`` or ``dt > 4095``  ``{0, 0}``
   ``h != 0`` and ``|dt - h| <= q``                  ``{min(s + 1, 15), h}``
   ``h != 0`` and ``|dt - 2h| <= q``                 ``{min(s + 1, 15), h}``
   ``h != 0`` and ``|2dt - h| <= q``                 ``{min(s + 1, 15), dt}``
   otherwise                                         ``{0, dt}``
   ================================================  ==============================

   The period map therefore keeps the half-bit interval of a Manchester
   signal. Intervals of one and of two half-bits both count as stable, and a
   stored interval that turns out to be two half-bits is replaced by the
   shorter one.

``dt`` is taken over the full 32-bit time, so an interval over 4,095 us is
never valid, whatever it is modulo 32,768 us, in steady traffic and after
any silence. An event that starts a new stream (see Input words) puts every
entry out of range before its own update, and an entry stays out of range
until its next transition.

The maps hold only the low 15 bits of ``T``. To keep them exact, a sweep reads
the last-transition words on free bank cycles and moves the stored time of any
entry older than 16,383 us to 8,192 us before the stream time, which no valid
interval can reach. Where the sweep could fall behind the stream time, the
block holds ``evt_ready`` low (see Throughput). None of this is visible at the
ports except in those holds.

Classifier
~~~~~~~~~~

A transition is classified when its new ``P`` has ``stab >= stable_min``
(register 0x12) and ``half`` lies in an emitter window, ``shortest <= half <=
longest`` with ``shortest != 0``. Its class is the lowest window number that
matches. Other events only advance the block's time (see Retire).

Engines
~~~~~~~

An engine in use holds:

===================  ========  =====================================================
State                Bits      Meaning
===================  ========  =====================================================
``cls``              4         emitter class
``half``             12        half-bit interval from the spawning event
``px``, ``py``       11 each   position, pixels * 8
``sx``, ``sy``       11 each   sums of the coordinates of this window's events
``n``                3         events in this window
``last_t``           16        time of its last event (low bits of the full time)
``edge_pol``         1         polarity of its last edge
``edge_t``           15        time of its last edge
``locked``, ``mid``  1 each    slicer state
===================  ========  =====================================================

Match. A classified event (x, y, class k) matches engine i when i is in use,
``cls == k``, ``|x - (px >> 3)| + |y - (py >> 3)| <= match_radius`` and i has
not expired for the event (see Retire). The winner is the matching engine with
the smallest distance, the lowest number on a tie.

Update of the winner w by event (x, y, p, t):

- Position: if ``n == 7`` then ``px = sx + x``, ``py = sy + y``, ``sx = sy =
  0`` and ``n = 0``; otherwise ``sx += x``, ``sy += y`` and ``n += 1``. So the
  position is the mean of the last complete window of eight events.
- ``last_t = t``.
- Slicer, only if ``p != edge_pol``: ``d = (t - edge_t) mod 2^15``, then
  ``edge_t = t`` and ``edge_pol = p``. With ``q = half >> 2``, the edge is
  long if ``|d - 2*half| <= q`` and short if ``|d - half| <= q`` (long is
  tested first):

  ==========================  ============================================
  Edge                        Action
  ==========================  ============================================
  long                        emit bit ``p``, ``locked = 1``, ``mid = 1``
  short, locked, ``mid``      ``mid = 0`` (a bit boundary)
  short, locked, not ``mid``  emit bit ``p``, ``mid = 1``
  short, not locked           nothing
  neither                     ``locked = 0``, ``mid = 0``
  ==========================  ============================================

  A bit is therefore the polarity of each mid-bit transition (1 for a rising
  transition). An event with ``p == edge_pol`` belongs to the edge already
  seen and changes no slicer state.

Spawn. A classified event that matches no engine first looks at the spawns
made by the two events issued in the two cycles before it (see Engine
visibility). If one of those engines has the event's class and lies within the
match radius of it, measured from the spawning event's pixel, the event joins
it as its winner (the nearer one, the lower engine number on a tie). Otherwise
the event spawns into the lowest-numbered free engine that has been free for at
least three cycles (see Engine visibility): ``cls = k``, ``half`` is the event's
``P.half``, ``px = x * 8``, ``py = y * 8``, ``sx = sy = n = 0``, ``last_t =
edge_t = t``, ``edge_pol = p``, ``locked = mid = 0``. No bit is emitted. With
no such engine the event is dropped and counted in ``spawn_drops``.

Merge. After every update (not after a spawn), the updated engine w is
compared with every other engine in use of the same class. If any lies within
the merge radius of w's new position (``|px_w - px_i| >> 3`` and likewise for
y, city-block), w is freed. Its frame in progress is lost.

Retire. Every event, classified or not, retires each engine in use that has
expired. An engine has expired when its age ``t - last_t``, taken over the
full stream time, exceeds the retire time, or when the event steps back, that
is its full time is earlier than that of the event issued before it. So an
engine never outlives a silence, however long, and the same holds at every
retire time setting. For example, an engine last updated at t = 100,000 us
with the default retire time has expired for an event at 108,001 us or at
167,000 us, but not for one at 108,000 us.

The block keeps 16 time bits in each engine. An event whose full time is
32,768 us or more after that of the event issued before it, or earlier, is a
far step and retires every engine in use. Every shorter step leaves the age
of each surviving engine under 2^16, so the 16-bit difference is exact.
Release 1.0 compared 15-bit differences, so there a silence of more than
32,768 us could hide an old engine.

Engine visibility
~~~~~~~~~~~~~~~~~

The engine stage is pipelined, so an event does not see the results of the
two words issued just before it. The rule is defined on issue cycles.

Issue. Accepted words wait in a one-word input buffer and are issued in order,
at most one a cycle. A word accepted in cycle a can be issued in cycle a + 1
at the earliest. An event is issued one cycle later than that when the word
issued in the cycle just before was an event to the same map bank
(``bank = {cy[0], cx[1:0]}``). A configuration word is issued only when no
earlier word has an engine-stage action still to come, that is at least 11
cycles after the last issued word. A reserved word is dropped at acceptance
and takes no issue slot.

Effect. Every change of engine state takes effect at the end of a cycle. An
update, a spawn, a join and a retire caused by the event issued in cycle i take
effect at the end of cycle i + 8, and a merge that its update causes frees the
engine at the end of cycle i + 10. The merge compares the engine states that
stand at the end of cycle i + 8.

For the event issued in cycle i:

- the match test sees the changes that took effect by the end of cycle i + 5,
  and none after;
- the update of the winner, the spawn, the retire and the choice of a free
  engine see every change that took effect by the end of cycle i + 7;
- the join looks at the spawns that took effect at the end of cycles i + 6
  and i + 7 (made by the events issued in cycles i - 2 and i - 1);
- a free engine can take the spawn if it was freed by the end of cycle i + 5;
- if the winner was freed or respawned after the end of cycle i + 5, is
  retired by the event itself, or is freed by a merge at the end of cycle
  i + 8, the event is dropped (no counter). A join is tested without the age,
  so an event that joins an engine it retires is dropped this way.

Frames
~~~~~~

Every emitted bit goes to an eight-entry bit queue with its engine number,
the engine's ``cls``, the position after the update and the full time of the
event. With the queue full the bit is dropped and counted in
``bit_drops``. The bit of an event issued in cycle i reaches the queue at the
end of cycle i + 9 and is dropped when the queue holds eight bits at the start
of that cycle. The frame decoder takes the oldest bit three cycles after its
previous take, or in the cycle after the bit arrived if that is later.

The frame decoder keeps for each engine the last 64 bits and a count of bits
since the last frame or since the engine was last spawned. The first bit of an
engine that enters the queue after a spawn of that engine restarts the count
at 1, however many spawns came between, so a respawned engine never completes
an old frame. Bits that entered the queue before the spawn still count
towards the old frame. After appending a bit it checks the last 48 bits,
oldest first:

=========  ================================================================
Bits       Content
=========  ================================================================
8          sync, 0xB2
32         marker ID, most significant bit first
8          CRC-8 of the ID, polynomial 0x07, initial value 0, MSB first
=========  ================================================================

A frame is decoded when the count is at least 48, the sync matches and the
CRC is right. It produces a marker report with that bit's position, time,
engine and class, and the count restarts at 0, so the next bit counts 1.

Report queue
~~~~~~~~~~~~

Records leave in the order they were produced. The queue holds 64 records,
counting the one being sent. A marker report that finds the queue full is
dropped and counted in ``report_drops``.

Bit [38] of a marker report's second beat (bit 102 of the record) is the
``lost`` flag, from release 1.3 on (it was 0 before). It is 1 when one or
more marker reports were dropped for a full queue since the previous marker
report that entered the queue, or since reset if none has. Otherwise it is 0.
The flag is cleared by the marker report that carries it, as that report
enters the queue. Status records neither carry nor clear it, a dropped read
does not set it, and a reset clears it. ``report_drops`` counts every drop as
before, including after it saturates, so the host can tell from the flag where
reports are missing and from the counter how many.

For example, with the queue full and the host stalled, reports A and B are
dropped. The host then takes a record, and report C enters with ``lost`` = 1.
Report D, which follows C, has ``lost`` = 0, and ``report_drops`` has grown by
2.

A read creates a status record in a pending register, which enters the queue
ahead of any marker report as soon as there is space. Only one read can be
pending. A read that arrives while one is pending is dropped and counted in
``read_drops``.

A read returns the register as it stands when the read is issued. Drop
counters of the frame decoder and report queue may or may not include a drop
caused by events issued before the read and still in flight; the order there
is free. Quiet the stream for 64 cycles first where the exact count matters.

Latency
~~~~~~~

Counted from the cycle in which an event is accepted, the map write-back
completes within 6 cycles and the engine update, spawn, retire or drop within
10 cycles. Decoded frames reach the queue a few cycles later; their latency
is not specified.

Throughput
~~~~~~~~~~

With no configuration word, no two consecutive events in one bank and
``rpt_ready`` high, the block accepts one word every cycle. Consecutive events
in one bank take two cycles each. ``evt_ready`` is high in a cycle only when
the input buffer is empty at the start of that cycle or the word at its head
is issued in that cycle, so every accepted event is issued within two cycles
and the latency bounds above hold. A configuration word therefore holds
``evt_ready`` low until it is issued.

The map sweep holds ``evt_ready`` low in two cases. Neither delays an event
that was already accepted, so the latency bounds above hold for every event.

==================================================  ============================================
Case                                                Hold
==================================================  ============================================
an event whose full time is earlier than the        2,066 cycles from the cycle after its
stream time, or 4,096 us or more after it (a        acceptance (2,067 when it waits a cycle behind
jump)                                               an event of its own bank): 11 cycles with no
                                                    issue, then the sweep rewrites the stored time
                                                    of every entry but the one the jump wrote
the full time of the next event to issue is         until a sweep pass ends that brings it under
12,288 us or more after the stream time at the      12,288 us, at most two passes (4,110 cycles)
start of the last completed sweep pass
==================================================  ============================================

An event that jumps is issued as usual and finds every entry out of range,
which the full-width intervals of Maps give anyway, since every entry is at
least 4,096 us older. A sweep pass visits every word of every bank once. It
reads one word of each bank every 8 cycles in traffic and every 4 cycles
while ``evt_ready`` is held, so a pass takes at least 4,096 cycles in traffic
and 2,053 cycles during a hold. A bank reads its sweep word only in a cycle in
which it serves no event, and never more than one word for every 8 cycles of
traffic: a credit that it cannot use before the next one comes is lost. A
bank that takes an event every two cycles (its read and its write) reads no
sweep word, and the pass is longer by about that time. With events spread
over the banks at one a cycle and 1 us of stream time a cycle, as in the
sustained workload, the second case does not arise. After either hold the block accepts a word
in the cycle in which ``evt_ready`` rises.

Resets
------

``rst_n`` resets the core. While it is low, ``evt_ready`` and ``rpt_valid``
are low, and every register returns to its reset value (engines free with
queues empty, configuration at reset values, counters 0, time base
0). After ``rst_n`` rises the core stays in reset for two more cycles of
``clk``, then clears both maps and the frame decoder's history, which takes
2,048 cycles. ``evt_ready`` rises in the cycle after the clear ends, and the
block accepts a word in that very cycle. ``rpt_valid`` can rise from the first
cycle after the reset ends. The test control register is not touched.

``test_trst_n`` resets the test control register, so ``test_mode`` returns to
0. The core is not touched when test mode was already off. When test mode was
on, leaving test mode resets the core through its reset synchronizer (see
Test), so the map clear runs before ``evt_ready`` rises. After ``test_trst_n``
falls, ``evt_ready`` rises in the 2,051st cycle of ``clk``, as after ``rst_n``
rises. After the ``test_tck`` edge that writes ``test_mode`` 0, it rises two
or three cycles later than that, for the synchronizer.

A word offered while the core is in reset or clearing its maps is not
accepted. A record being sent when ``rst_n`` falls is lost.

Test
----

The test control register is an eight-bit shift register on ``test_tck``.
While ``test_tms`` is high, each rising edge shifts ``test_tdi`` into bit 7
and bit 0 out, and ``test_tdo`` shows bit 0. On the first rising edge with
``test_tms`` low after it was high, the shift register is copied to the
control register. Bit 0 of the control register is ``test_mode``; bits 7:1 are
reserved and have no effect. On the first rising edge with ``test_tms`` high
the shift register is loaded from the control register, so a shift reads the
old value out. ``test_trst_n`` clears the shift and control registers, and the
next rising edge with ``test_tms`` high loads.

``test_mode`` reaches the core through a two-flop synchronizer on ``clk``.
While it is 1:

- the core reset follows ``rst_n`` directly, which the tester holds high, so
  that shift and capture can load the registers;
- the reset synchronizer is held, so that leaving test mode resets the core
  and reruns the map clear;
- the functional ports (``evt_*``, ``rpt_*``) are not specified, and nothing
  that they carry in test mode survives leaving it;
- every SRAM is disabled, and its read data is replaced by its own write data,
  so a capture never reads an array;
- ``scan_en`` high selects shift.

Shift. The tester stops ``clk`` low, raises ``scan_en``, then runs ``clk`` at
100 MHz. A divider on ``clk`` makes four phases of 25 MHz, 50% duty, phase g
rising on the (g + 1)th ``clk`` rising edge after ``scan_en`` rose and every
fourth edge after that, so the four phases rise 10 ns apart. Group g's
registers are clocked by phase g, so the scan chains ``4g`` to ``4g + 3``
shift once on each rising edge of phase g: scan data for group g is applied
before phase g rises and read after it. ``scan_phase[g]`` shows phase g, so
the tester can check which group moves on each ``clk`` edge. To end the shift
the tester stops ``clk`` low and lowers ``scan_en``; the divider is cleared
and every phase is low. ``scan_en`` never changes while ``clk`` is high.

Capture. With ``scan_en`` low in test mode every register is clocked by
``clk``, and clock gates work as in normal operation. In shift every clock
gate is open.

Where requests meet
-------------------

=================================================  ===========================================================
Case                                               Outcome
=================================================  ===========================================================
two events to one cell back to back                the second sees the first's map entries (in stream order)
two events to one bank back to back                the second is issued one cycle later; results as in order
events k-1 and k of one marker win one engine      the update of k starts from the state after k-1
event joining an engine spawned 1 or 2 cycles      it joins that engine and starts from the spawned state
earlier
event in flight to an engine freed by merge        dropped, see Engine visibility
or retire
new marker, first events back to back              the first spawns, the next ones join it
configuration write in mid-traffic                 applies to every word after it and to none before
configuration read in mid-traffic                  value as of its issue cycle; status record ahead of
                                                   marker reports
full bit queue                                     bit dropped and counted, events go on
full report queue                                  marker report dropped and counted, events go on; a status
                                                   record waits in its pending register
marker report enters after one or more drops       it carries ``lost`` = 1 and clears the flag, so the next
                                                   one carries 0 unless more were dropped in between
several drops before the next report enters        one report with ``lost`` = 1, and each drop counted
status record enters between a drop and the next   the status record has bit [38] of beat 1 at 0 and leaves
marker report                                      the flag set for that marker report
marker report dropped while a status record waits  the flag is set, and once there is space the status
                                                   record enters first and the next marker report carries it
read dropped (``read_drops``)                      the flag is unchanged
``rst_n`` with the flag set                        the flag is cleared, so the first marker report after the
                                                   reset carries 0
``report_drops`` saturated at 65,535               drops still set the flag while the counter stays at 65,535
second read while one is pending                   dropped and counted in ``read_drops``
``rst_n`` in mid-traffic                           everything in flight is lost; ``evt_ready`` and
                                                   ``rpt_valid`` low until after the clear
``test_trst_n`` in mid-traffic, test mode off      no effect on the core
``test_trst_n`` in mid-shift, ``test_tms`` high    the next rising edge with ``test_tms`` high loads the
through it                                         cleared control register, so the shift reads 00 out
test mode left by ``test_trst_n``                  core reset and map clear, as after ``rst_n``
first cycle after a reset ends                     ``evt_ready`` high and the word accepted; no record yet
event to a cell that the sweep rewrites in the     either order gives the same result, since the sweep
same cycles                                        only moves times that no valid interval can reach
first cycle after a sweep hold ends                ``evt_ready`` high and the word accepted
=================================================  ===========================================================
