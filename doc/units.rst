Perdido-MDEC units
==================

This document splits the block into its RTL units and fixes the signals
between them, so that each unit can be written and tested on its own. The
behaviour at the ports is in ``interface.rst``; the pipeline edges below are
the ones it refers to. All units are in ``rtl/``, one module per file.

Clocks and resets inside the core
---------------------------------

Every unit instance gets one group clock ``gclk[g]`` from ``mdec_clock_phase``
and the core reset ``core_rst_n`` (asynchronous assert, synchronous release).
While ``test_mode`` is 1, ``core_rst_n`` follows ``rst_n`` directly, so that
scan can shift and capture, and the synchronizer is held in reset, so that
leaving test mode resets the core. Units that can stop their
registers use ``mdec_clock_gate`` on their group clock. ``scan_en`` reaches
every clock gate as its test enable.

A register group goes behind a gate when its load enable is known and it is
worth one: 16 flops or more whose enable is high in under about half the
cycles of the workload run. The enable comes from a register or a few gates
after one, because the gate's latch has a setup time at the group clock. A
gate is always driven straight from the unit's ``clk`` and clocks only flops,
so it never sits behind another gate or in front of an SRAM. The tables under
each unit give its gates, and the fraction of workload cycles (run
``workload``, seed 1) in which each enable was high.

``N_ENGINES`` is a parameter of ``perdido_mdec`` (default 48), passed down.
``EW`` is the engine-number width, 6.

Pipeline
--------

Edges are counted from the issue register (edge 0), which holds the word
issued in cycle i at the end of cycle i. Edge k is the end of cycle i + k.

=====  ================================================  ==========================
Edge   Registered                                        Unit
=====  ================================================  ==========================
0      issued word, bank, word address, lane, base       ``mdec_ingress``
1      SRAM read of both maps of the bank                ``mdec_map_bank``
2      read data at the SRAM pins                        ``mdec_map_bank``
3      SRAM write of both new entries, or the write      ``mdec_map_bank``
       register when a read of the bank takes the port
3      bank result: transition, new period entry         ``mdec_map_bank``
4      classified event                                  ``mdec_classifier``
5      event at each cluster of eight engines            ``mdec_engine_bus``
6      distance and match in each engine                 ``mdec_track_engine``
7      cluster winner (distance, number)                 ``mdec_engine_bus``
8      global winner; update, spawn, join, retire        engines, ``mdec_track_manager``
9      merge flags; bit record into the bit queue        engines, ``mdec_frame_decode``
10     merge free                                        ``mdec_track_manager``
=====  ================================================  ==========================

Unit ports
----------

Signals are listed from the unit's side. Widths in brackets. All are
synchronous to the unit's group clock unless said otherwise.

``mdec_ingress``
~~~~~~~~~~~~~~~~

================  ===  =========  ==============================================
Signal            Dir  Width      Meaning
================  ===  =========  ==============================================
evt_data          in   32         port, registered inside
evt_type          in   2          port
evt_valid         in   1          port
evt_ready         out  1          port, from a register
clear_busy        in   1          map clear in progress, from ``mdec_map_ctrl``
pass_end          in   1          pulse: a sweep pass ended, from ``mdec_map_ctrl``
sweep_forced      in   1          a forced sweep pass is running
sweep_hold        out  1          ``evt_ready`` is held low for the sweep
sweep_force       out  1          pulse: start a forced pass
stream_time       out  15         low bits of the stream time ``now``
iss_valid         out  1          edge 0: a word was issued
iss_kind          out  2          0 event, 1 time base, 2 configuration
iss_data          out  32         the word
iss_base          out  17         time base in force for this word
iss_jump          out  1          the event jumps in time, its entry is out of
                                  range
iss_far           out  1          the event is 32,768 us or more after the
                                  event issued before it, or earlier; it
                                  retires every engine
cfg_we            out  1          edge 0: configuration write, address < 0x80
cfg_re            out  1          edge 0: configuration read
cfg_addr          out  7
cfg_wdata         out  24
type_drop         out  1          one cycle pulse per reserved word dropped
================  ===  =========  ==============================================

The bank is ``{y[1], x[2:1]}`` (``{cy[0], cx[1:0]}``), the word
``{y[7:3], x[7:4]}``, the lane ``{y[2], x[3]}``. ``mdec_map_ctrl`` decodes
them from ``iss_data``.

The ingress keeps three 32-bit times, all 0 after reset: the stream time
``now`` (full time of the last issued event), ``pass_start`` (``now`` when the
sweep pass in progress began) and ``last_pass_start`` (the same for the last
completed pass). At each ``pass_end`` the unit copies ``pass_start``
into ``last_pass_start`` and ``now`` into ``pass_start``. Time-base words leave
``now`` alone.

The sweep never holds an event that has been accepted. Every event issues as
usual, and the sweep only stops ``evt_ready`` from letting in the next word.
Two rules do that, each worked out on the word taken in the cycle:

- Jump. An event with full time T is a jump when T is earlier than the event
  before it in stream order, or at least 4,096 us after it. Every entry is
  then truly out of range, so the event carries ``iss_jump`` to its bank and
  issues without waiting. ``jump_hold`` rises with its acceptance and keeps
  ``evt_ready`` low. Once the event has issued and nothing else has for 11
  cycles (its map write has landed by then), the ingress pulses
  ``sweep_force`` and sets ``pass_start`` and ``last_pass_start`` to ``now``,
  which is T. ``jump_hold`` falls with the forced pass's ``pass_end``.
- Pass rule. ``evt_ready`` is low while the next head runs 12,288 us or more
  ahead of ``last_pass_start``. The next head's time is that of the word in
  the input register in the next cycle if it is an event, and ``now``
  otherwise (empty, time-base or configuration word). ``ahead_hold`` holds the
  result. It falls when a pass end moves ``last_pass_start`` up far enough.

The pass rule is exact for the sweep. When an event is taken, the word at the
head (or ``now``) is the event before it, which passed the rule, so it was
under 12,288 us ahead of ``last_pass_start``. A non-jump event is under 4,096
us after it, so every issued event is under 16,384 us after the start of the
pass before the one in progress. ``last_pass_start`` only grows outside a
forced pass, so this holds also where the head issues in the cycle that the
next word is taken, or waits behind an event of its bank.

These are the hold lengths, counted from the cycle a in which the event that
starts the hold is taken:

=====================  ========================================================
Rule                   ``evt_ready`` high again in cycle
=====================  ========================================================
jump                   a + 2,067, or a + 2,068 if the jump event waits a cycle
                       behind an event of its bank
pass rule              at most two pass ends later, by a + 4,110
=====================  ========================================================

The jump figure is 1 cycle to issue, 11 of drain, 1 for ``sweep_force``,
2,053 for the forced pass up to its ``pass_end`` and 1 for the ``evt_ready``
register. For the pass rule, the pass in progress at a ends at the latest at
a + 2,056 and the next one takes 2,053 cycles. The worst case in the top smoke
test (the hold starts 9 cycles after a pass began) gives a + 4,104.

Because ``evt_ready`` stays a register, the rules are evaluated on the port
word as it is taken. The port word only meets precomputed limits with its 15
time bits, and the upper bits are compared with the base apart. ``head_jump``
carries the jump flag with the word to the issue register.

``mdec_config``
~~~~~~~~~~~~~~~

================  ===  =========  ==============================================
cfg_we/re/addr/   in              from ingress
wdata
window_lo         out  16 x 12    emitter windows, shortest half-bit
window_hi         out  16 x 12    emitter windows, longest half-bit
stable_min        out  4
match_radius      out  8
merge_radius      out  8
retire_time       out  15
bit_drop          in   1          pulse, from ``mdec_frame_decode``
report_drop       in   1          pulse, from ``mdec_report_queue``
type_drop         in   1          pulse, from ``mdec_ingress``
spawn_drop        in   1          pulse, from ``mdec_track_manager``
read_drop         in   1          pulse, from ``mdec_report_queue``
engines_used      in   6          from ``mdec_track_manager``
status_valid      out  1          one cycle after a read, the value below
status_addr       out  7
status_value      out  24
================  ===  =========  ==============================================

==================  ==============================================  ===================  =======  ===========
Gate                Registers                                       Enable               Flops    Enable high
==================  ==============================================  ===================  =======  ===========
``u_write_gate``    ``window_lo``, ``window_hi``,                   ``cfg_we``, reset    419      0
                    ``match_radius``, ``merge_radius``,
                    ``stable_min``, ``retire_time``
``u_drop_gate``     the five drop counters                          a drop, reset        80       0
``u_status_gate``   ``status_addr``, ``status_value``               ``cfg_re``           31       0
==================  ==============================================  ===================  =======  ===========

``mdec_map_ctrl``
~~~~~~~~~~~~~~~~~

Decodes the issued event into bank, word and lane, sends it to the banks,
and runs the map clear after reset: two banks of both maps at a time, 2,048
cycles, with ``clear_busy`` high until the cycle the clear ends. After the
clear it paces the sweep. A 3-bit count gives bank b a credit pulse when the
count equals b, so one bank a cycle and each bank every 8 cycles. While
``sweep_hold`` (``evt_ready`` held by either rule) or ``sweep_forced`` is high, banks b and b + 4 get theirs when
the low two bits equal b, so each bank every 4 cycles. ``sweep_force``
restarts the count so that banks 0 and 4 get a credit in the next cycle.

A pass ends when every bank has set ``sweep_done``. ``pass_end`` is then high
for one cycle, and ``sweep_start`` (``pass_end`` or ``sweep_force``) restarts
every bank at word 0. A pass end is held back in the cycle of ``sweep_force``,
so the first one after ``sweep_forced`` rises belongs to the forced pass.
``sweep_time`` is ``stream_time`` one cycle late.

================  ===  =========  ==============================================
iss_*             in              from ingress
clear_busy        out  1
bank_rd           out  8          edge 0 register: one-hot bank read request
bank_word         out  9
bank_lane         out  2
bank_pol          out  1
bank_time         out  15
bank_jump         out  1          ``iss_jump`` of the event
bank_clr          out  8          clear write request, banks b and b + 4 at once
bank_clr_word     out  9
sweep_hold        in   1          from ingress, sweep credits every 4 cycles
sweep_force       in   1          from ingress, start a forced pass
stream_time       in   15         from ingress
pass_end          out  1          pulse: every bank has swept its last word
sweep_forced      out  1          forced pass in progress, every lane rewritten
bank_credit       out  8          credit pulse for one sweep word
sweep_start       out  1          restart every bank's sweep at word 0
sweep_time        out  15         stream time for the sweep's age test
bank_done         in   8          the banks' ``sweep_done``
res_*             in   8 x ...    bank results, below
map_valid         out  1          edge 3: an event left the maps
map_trans         out  1          it was a transition
map_stab          out  4          new period entry
map_half          out  12
map_data          out  32         the event word
map_base          out  17
map_far           out  1          ``iss_far`` of the event
map_wb            out  8          the banks' ``res_wb``, for the assertion
================  ===  =========  ==============================================

``mdec_map_ctrl`` carries the event word and base alongside the bank
pipeline so that it can present them with the bank's result at edge 3.

``mdec_map_bank`` (eight instances ``u_bank[b]``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Contains ``u_last`` and ``u_period`` (``mdec_sram_512x64``). Does the read,
capture, lane select, forwarding, update and write of both maps for its bank,
and the sweep of ``u_last``.

================  ===  =========  ==============================================
rd                in   1          read request (edge 0), word, lane, pol,
                                  timestamp
word              in   9
lane              in   2
pol               in   1
timestamp         in   15         event time (``time`` is a keyword)
jump              in   1          take the entry as out of range
clr               in   1          clear write of word ``clr_word`` in both maps
clr_word          in   9
res_valid         out  1          edge 3
res_trans         out  1
res_stab          out  4
res_half          out  12
res_wb            out  1          this cycle's SRAM write carries an event's
                                  entries (for the latency assertion)
sweep_credit      in   1          credit pulse for one sweep word
sweep_start       in   1          restart at word 0, drop credit and attempt
sweep_forced      in   1          mark every lane but the jump event's own
sweep_time        in   15         stream time for the age test
sweep_done        out  1          word 511 swept, waiting for ``sweep_start``
test_mode         in   1          SRAM bypass
================  ===  =========  ==============================================

Each bank has five clock gates:

==================  ==========================================  ===============================  =======  ===========
Gate                Registers                                   Enable                           Flops    Enable high
==================  ==========================================  ===============================  =======  ===========
``u_issue_gate``    ``word1``, ``lane1``, ``pol1``, ``time1``,  ``rd``                           28       0.12 to 0.13
                    ``jump1``
``u_read_gate``     ``period_word2`` and the edge 2 fields      ``valid1``                       92       0.12 to 0.13
``u_last_gate``     ``last_word2``                              ``valid1 | sweep_valid1``        64       0.25
``u_write_gate``    ``wr_word``, ``wr_lane``, ``wr_last``,      ``valid2 | sweep_valid2``        43       0.25
                    ``wr_period``
``u_result_gate``   ``res_stab``, ``res_half``                  ``valid2 | res_valid``, reset    16       0.25
==================  ==========================================  ===============================  =======  ===========

The read data is caught only in the cycle after a read of its array, so a
sweep read loads ``last_word2`` but not ``period_word2``. Both keep a plain D
path from the SRAM pins, since the gate replaces the load mux that the read
has no room for. The result fields go back to zero in the cycle after a
result, because ``mdec_map_ctrl`` ORs the results of all banks.

Gates in front of registers whose reset value is read (the bank results, the
settings and the drop counters) are also open while the reset is asserted.
The reset stays asynchronous, but a simulation that starts with the reset
already low sees no falling edge, and the clock edges in reset then load the
values instead.

The sweep walks ``sweep_word`` over the 512 words of ``u_last``. It holds at
most one credit (``credit_held``) and reads its word in a cycle k in which it
holds one and no event read, event write (``valid2`` or ``wr_pending``),
clear or earlier sweep attempt is on the port. In k + 2 the word is in
``last_word2`` and each lane is marked if ``sweep_time - L.t`` (15 bits) has
bit 14 set, or always in a forced pass. With no lane marked the word is done.
Otherwise the sweep writes the marked lanes' 15 time bits (polarity masked)
with ``sweep_time - 8192``, provided the port is free in k + 2 and no event
wrote in k + 1. If not, the credit stays and the word is read again at the
next free cycle. An event read in k + 1 does not stop the write, because
``last_word2`` still holds the sweep's word and the event's own write comes
later. A done or written word uses up the credit and moves the pointer, and
after word 511 the bank sets ``sweep_done`` and waits.

A jump event (``jump``) sets ``out_of_range`` in its update. The transition
test still uses the stored polarity, so a transition writes ``L = {p, t}``
and ``P = {0, 0}`` and a non-transition changes nothing. At its update the
bank latches the event's word and lane (``skip_word``, ``skip_lane``) and sets
``skip_valid`` if it was a transition. In the forced pass that follows, every
lane of every word is marked except that lane, which already holds the new
time. A non-transition left the lane old, so it is marked like the rest.
``skip_valid`` clears when the forced pass ends (``sweep_start`` with
``sweep_forced`` high), so only the bank that took the jump event skips a
lane.

``u_period`` never sees the sweep, so ``u_last`` has its own enable, write
enable, address, mask and data. The event read address stays the first choice
of its address mux. When a sweep write covers the cell held in the write
register, ``wr_last`` takes the new time too, because forwarding would
otherwise give a later event of that cell the old one.

For example, with ``sweep_time`` 20,000 a lane at 3,000 (age 17,000) is
marked and becomes 11,808, and a lane at 5,000 (age 15,000) is left alone. At
the fast rate and with no events, a bank sweeps one word every 4 cycles, so
512 x 4 = 2,048 cycles a pass. A pass at that rate ends 2,053 cycles after
its ``sweep_start``, because the last bank's first credit comes up to 4 cycles
after the restart and its last word needs 3 cycles to be judged, 1 to set
``sweep_done`` and 1 for ``pass_end``.

``mdec_classifier``
~~~~~~~~~~~~~~~~~~~

================  ===  =========  ==============================================
map_*             in              edge 3, from ``mdec_map_ctrl``
window_lo/hi,     in              from config
stable_min
cls_valid         out  1          edge 4: an event (classified or not)
cls_hit           out  1          it is classified
cls_class         out  4
cls_half          out  12
cls_x, cls_y      out  8 each
cls_pol           out  1
cls_time          out  15
cls_base          out  17
cls_far           out  1
================  ===  =========  ==============================================

``mdec_engine_bus``, ``mdec_track_engine``, ``mdec_track_manager``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top instantiates ``mdec_engine_bus`` alone. It contains the engines as
the instance array ``u_engine[N_ENGINES-1:0]`` of ``mdec_track_engine``, the
cluster logic in ``g_cluster[c]`` (engines ``8c`` to ``8c + 7``, the last
cluster may be partial) and the manager ``u_manager``. ``N_ENGINES`` outside
16 to 48 stops elaboration.

================  ===  =========  ==============================================
clk, rst_n        in   1 each     group clock and core reset
scan_en           in   1          test enable of the engines' clock gates
cls_valid         in   1          edge 4, from the classifier
cls_hit           in   1
cls_class         in   4
cls_half          in   12
cls_x, cls_y      in   8 each
cls_pol           in   1
cls_time          in   15
cls_base          in   17
cls_far           in   1
match_radius      in   8          from config
merge_radius      in   8          from config
retire_time       in   15         from config
bit_valid         out  1          edge 9: a bit was emitted
bit_value         out  1
bit_engine        out  6
bit_class         out  4
bit_x, bit_y      out  11 each    position after the update
bit_time          out  32         full time of the event
trk_done          out  1          edge 8 of every event, classified or not
                                  (for the latency assertion)
engines_used      out  6          engines in use one cycle earlier
spawn_valid       out  1          pulse after edge 8: an engine was spawned
spawn_engine      out  6          the engine spawned
spawn_drop        out  1          pulse after edge 8
================  ===  =========  ==============================================

Each cluster registers the event at edge 5 and copies it along to edge 7
beside its engines. It also copies the three settings, a cycle late, which no
event can see because the engine stage is empty whenever a configuration word
is issued. An engine registers its match and distance at edge 6, and the
cluster registers its nearest matching engine at edge 7 (lowest slot on a
tie). In the edge 8 cycle every cluster compares all cluster winners itself,
so the enable of the winning engine is formed next to it.

``mdec_track_engine`` takes the event of edge 5 for the match and the event
of edge 7 for the write:

================  ===  =========  ==============================================
dist_clk          in   1          the cluster's gated clock for ``dist_q``
match_*           in              edge 5 event at the cluster: ``match_hit``
                                  (classified), ``match_class``, ``match_x``,
                                  ``match_y``, ``match_time`` (16 bits, bit
                                  15 from the base), ``match_far``
match_radius      in   8          cluster copy
retire_time       in   15         cluster copy
event_*           in              edge 7 event at the cluster, classified or
                                  not: ``event_valid``, ``event_class``,
                                  ``event_half``, ``event_x``, ``event_y``,
                                  ``event_pol``, ``event_time`` (16 bits),
                                  ``event_far``
update_en         in   1          global winner or join target, edge 8
spawn_en          in   1          spawn target, edge 8
merge_valid       in   1          an engine committed at edge 8
merge_class       in   4          its class
merge_x, merge_y  in   11 each    its new position
merge_radius      in   8          cluster copy
merge_close       in   1          OR of every engine's ``close_q``
match_q           out  1          edge 6: the engine matches
dist_q            out  9          edge 6: city-block distance
in_use            out  1
commit_q          out  1          edge 8: the engine took an update
emit_q            out  1          edge 8: and its slicer emitted a bit
close_q           out  1          edge 9: close to the engine that committed
cls               out  4          state, for the merge and the bit record
px, py            out  11 each    state, for the merge and the bit record
================  ===  =========  ==============================================

``mdec_track_manager`` sits on the spine. It follows the event from edge 5 to
edge 8, decides one cycle ahead where an unmatched event would go, counts
spawn drops and engines in use, and registers the bit record:

================  ===  =========  ==============================================
cls_*             in              edge 4, all but ``cls_half``
match_radius      in   8
match_any         in   1          a cluster winner is valid (edge 7 registers)
engine_busy       in   N_ENGINES  every engine's ``in_use``
plan_join         out  1          edge 7: join if nothing matches
plan_spawn        out  1          edge 7: spawn if nothing matches
plan_engine       out  6          the engine to join or spawn into
emit_any          in   1          an engine emitted a bit at edge 8
commit_*          in              the engine that committed at edge 8:
                                  ``commit_engine``, ``commit_class``,
                                  ``commit_x``, ``commit_y``
bit_*             out             as for the bus
trk_done          out  1          as for the bus
engines_used      out  6          as for the bus
spawn_valid       out  1          as for the bus
spawn_engine      out  6          as for the bus
spawn_drop        out  1          as for the bus
================  ===  =========  ==============================================

How the engine hazards are handled:

- Back to back updates of one engine. The next state is computed in the edge
  8 cycle from the engine's live registers and the event of edge 7, so event
  k always starts from what k-1 wrote, whether that was an update, a join or
  a spawn. The late enables only open the clock gates. ``in_use`` chooses
  between the update and the spawn values, because a spawn only ever goes to
  a free engine.
- Join. In the edge 7 cycle of event i the manager sees whether event i-1
  spawns (its plan and ``match_any``) and has the spawn of event i-2 in a
  register. It compares event i with both spawning events (class, city-block
  distance to their pixel) and registers ``plan_join`` and ``plan_engine``.
  The clusters apply the plan at edge 8 only if no cluster winner is valid.
- Spawn target. A register holds the engines that were free at the end of
  cycle i+5 less the spawn made at the end of i+6. A tree finds the lowest
  two of them, and the second is taken when the spawn being made in the same
  cycle (event i-1) takes the first. Every engine is spare after reset.
- Stale winner. A winner freed after its match cannot be spawned again before
  edge 8, because a spawn waits three cycles for a freed engine. So the live
  ``in_use`` alone drops the commit, and no generation has to be carried
  along with the match.
- Retire. Every event compares its time with the live ``last_t`` of every
  engine at edge 8, over 16 bits, and a far step retires every engine. The
  far flag and time bit 15 travel beside the event as registers of their
  own (``far5``, ``time_high5`` and so on), so the 1.0 registers keep their
  names. The match at edge 6 leaves out engines that are expired by then.
- Merge. The engine that committed at edge 8 (``commit_q``, one-hot) puts its
  new position and class on a gather bus. In the next cycle every
  other engine in use compares itself with it and registers ``close_q`` at
  edge 9. In the cycle after that the committed engine frees itself if any
  close flag is set (edge 10). The same gather feeds the bit record.
- Free against commit. A free at an edge (retire or merge) wins over a commit
  or join to the same engine at that edge, and the commit is dropped with no
  bit and no merge test.

Each engine has two clock gates: one for its state, opened by a commit or a
spawn, and one for ``in_use``, opened by a spawn, a retire or a merge free.
The match, commit, emit and close registers run on the free clock, and the
distance ``dist_q`` on the cluster's edge 6 gate (port ``dist_clk``).

In the workload run a valid event reaches the bus in every cycle, but a hit
in only 22.5% of them. The class, period, place and polarity of an event are
read only by a match, a commit or a spawn, which all need a hit, so each
event stage loads them behind the hit of the stage before. The time and far
step stay on the free clock, because every valid event takes part in the
retire test. Each cluster has these gates:

===================  =============================================  ==================================  =======  ===========
Gate                 Registers                                      Enable                              Flops    Enable high
===================  =============================================  ==================================  =======  ===========
``u_stage5_gate``    ``event5`` fields                              ``cls_valid & cls_hit``             33       0.225
``u_stage6_gate``    ``event6`` fields, ``dist_q`` of its engines   ``hit5``                            105      0.225
``u_stage7_gate``    ``event7`` fields, ``best_dist``,              ``hit6``                            45       0.225
                     ``best_slot``
``u_settings_gate``  ``near_radius``, ``close_radius``,             a setting differs from its copy     31       0
                     ``retire_after``
===================  =============================================  ==================================  =======  ===========

The manager gates its spine the same way, with ``u_stage5_gate`` to
``u_stage8_gate`` (52 flops each) opened by the hit of the stage before. Its
valid and hit bits stay on the free clock.

``engines_used`` is a count of a registered copy of every ``in_use``. A read
is issued at least 11 cycles after the last event, so the merge free at edge
10 is already in the count when config samples it.

The latency assertions in ``perdido_mdec`` count accepted events, delay the
count by 6 and by 10 cycles, and check that the counts of ``map_wb`` and
``trk_done`` never fall behind the delayed counts.

``mdec_frame_decode``
~~~~~~~~~~~~~~~~~~~~~

Bit queue (eight entries), bit history in ``u_hist[0]`` (last 64 bits of each
engine, word = engine) and ``u_hist[1]`` (count of each engine), sync and CRC
check, and the report register. Clears both history SRAMs after reset, inside
the map clear's 2,048 cycles.

A spawn sets the engine's bit in ``respawned`` (one flop an engine), and the
next bit of that engine that enters the queue takes the mark with it and
clears it. That bit restarts the count at 1 when it is decoded. Bits queued
before the spawn are unmarked and end the old count, and a dropped bit leaves
the mark for the next one. A bit is emitted at the earliest one cycle after
its commit, and an engine freed by that event or later is spawned three
cycles after the free at the earliest, so no bit of the old generation can
arrive after the mark is set.

A found frame is copied into the report register, which waits there while
``frame_ready`` is low. Takes never wait for the report queue. A status
record holds the queue for two cycles at most and takes are three cycles
apart, so the register is free again before the next frame can be found (an
assertion checks this).

================  ===  =========  ==============================================
spawn_valid       in   1          from the engine bus
spawn_engine      in   6          from the engine bus
bit_*             in              from the engine bus
clear_busy        in   1          from map_ctrl; the history clear runs with it
bit_drop          out  1          pulse
frame_valid       out  1          a marker report waits in the report register
frame_record      out  128        as in interface.rst
frame_ready       in   1          report queue accepts; low in a cycle in which
                                  a status record enters
test_mode         in   1
================  ===  =========  ==============================================

==============================  =================================  ==============================  =======  ===========
Gate                            Registers                          Enable                          Flops    Enable high
==============================  =================================  ==============================  =======  ===========
``g_entry[k].u_entry_gate``     ``queue_entry[k]``                 ``push & (queue_tail == k)``    66 each  0.0065
``u_work_gate``                 ``work_*``                         ``take``                        66       0.052
``u_history_gate``              ``history``, ``stored_count``      ``reading``                     69       0.052
``u_report_gate``               ``report_*``                       ``updating & frame_found``      96       0.0008
==============================  =================================  ==============================  =======  ===========

``mdec_report_queue``
~~~~~~~~~~~~~~~~~~~~~

FIFO of 64 records in ``u_fifo[0]`` (low 64 bits) and ``u_fifo[1]`` (high 64
bits), the pending status register, and the output stream registers.

================  ===  =========  ==============================================
frame_valid       in   1
frame_record      in   128
status_valid      in   1
status_addr       in   7
status_value      in   24
rpt_data          out  64         port
rpt_last          out  1          port
rpt_valid         out  1          port
rpt_ready         in   1          port, registered inside
report_drop       out  1          pulse
read_drop         out  1          pulse
test_mode         in   1
================  ===  =========  ==============================================

==================  =====================================  =================  =======  ===========
Gate                Registers                              Enable             Flops    Enable high
==================  =====================================  =================  =======  ===========
``u_stage_gate``    ``stage_low``, ``stage_high``          ``fetching``       128      0.0008
``u_pending_gate``  ``pending_addr``, ``pending_value``    ``status_take``    31       0
==================  =====================================  =================  =======  ===========

The output registers stay on the free clock, because ``rpt_ready`` comes
straight from the pin and leaves no time for a gate's enable.

The ``lost`` register is set by a marker report dropped for a full queue and
cleared by the next one that is written, and it fills bit 102 of that record.

Test and clock units
~~~~~~~~~~~~~~~~~~~~

``mdec_test_ctrl`` (on ``test_tck``, reset ``test_trst_n``): ``test_tms``,
``test_tdi`` in, ``test_tdo`` and ``test_mode_tck`` out.

``mdec_clock_phase``: ``clk``, ``scan_en``, ``test_mode`` (synchronized) in;
``gclk[3:0]`` and ``phase[3:0]`` out. The divider is cleared asynchronously
while ``scan_en & test_mode`` is low.

Wrappers: ``mdec_sram_512x64`` and ``mdec_sram_64x64`` (ports ``clk``,
``test_mode``, ``en``, ``we``, ``addr``, ``din``, ``mask``, ``dout``; in test
mode the macro's A_MEN is low and ``dout`` is ``din``; A_BIST_EN low, A_DLY
high), ``mdec_clock_gate`` (``clk``, ``en``, ``test_en``, ``gclk``, on
sg13g2_slgcp_1), ``mdec_clock_mux`` (``clk0``, ``clk1``, ``sel``, ``clk_out``,
on sg13g2_mux2_2), ``mdec_sync`` (two flops, parameter width and reset
value), ``mdec_reset_sync`` (asynchronous assert, two-flop release, extra
hold input).
