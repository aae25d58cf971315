Frame count restart: unit testbench and mutant proofs on release 1.4
====================================================================

Release 1.4 drops the 4-bit engine generation. A spawn now sets a mark for
its engine in the frame decoder, and the next bit of that engine to enter the
bit queue carries the mark and restarts the count at 1. A found frame waits in
a report register, so takes no longer wait for the report queue. This record
covers the frame decoder's new unit testbench and the mutant proofs, which
were brought to the new RTL.

Unit testbench
--------------

``tb/unit/mdec_frame_decode_tb.sv`` runs ``mdec_frame_decode`` alone with
the clock gate, the 64x64 SRAM wrapper and the kit's models, in ``make
unit``. A cycle model written from the Frames section of ``interface.rst``
and the unit's section of ``units.rst`` predicts ``bit_drop``,
``frame_valid`` and ``frame_record`` after every edge. Each test also checks
the records that entered at the port on their own.

============================================  ==========  ==========
Test                                          1.4 RTL     1.3 RTL
============================================  ==========  ==========
one frame, the count from 0 after it, a       pass        pass
wrong CRC
engine spawned 16 times in a frame            pass        fail
engine spawned 17 times in a frame            pass        pass
bits queued before a spawn end the old frame  pass        pass
bits queued before a spawn do not open the    pass        pass
new count
first bit after a spawn dropped               pass        pass
frame_ready low for 1 cycle at back-to-back   pass        fail
frames
frame_ready low for 2 cycles at back-to-back  pass        fail
frames
random traffic, six engines                   pass        fail
============================================  ==========  ==========

The respawn tests send 20 bits of a frame, spawn the engine 16 or 17 times
with no bit in between, and send the other 28 bits. No record may come from
them. The queued-bit tests push the last bits before a spawn in consecutive
cycles, so that they still wait in the queue when the mark is set. In the
second one, the last queued bit and 47 bits after the spawn form a whole
frame, which is found only if a queued bit opened the new count. In the drop
test the first bit after the spawn meets a full queue, and the bits after it
complete a frame that is found only if the drop cleared the mark. In the
back-to-back tests sixteen engines hold 47 bits of a frame each, and their
last bits are pushed as fast as the queue takes them. Every record must
enter three cycles after the one before, with no bit dropped.

On release 1.4 the run ends with::

   PASS random traffic
   48097 cycles: 106 frames found, 106 records entered, 168 bits dropped (2 first after a spawn)
   9 passed, 0 failed

The release 1.3 run used ``git show 699fd82:rtl/...`` in a scratch copy under
``build/`` (``SRC_DIR``). Its decoder has ``bit_gen`` in place of the spawn
ports, so the copy wraps it in a module with the release 1.4 ports that
counts a 4-bit generation for each engine at every spawn and gives it with
each bit, as the engines did. The first failing lines::

   ERROR cycle 749: frame_valid 1, expected 0
   ERROR cycle 752: records of engine 5 from bits before and after 16 spawns is 1, expected 0
   ERROR cycle 901: next frame: record 0 is 0000000503ea039b4000ba86a5a51234, expected 0000000504fa028b4000e96613579bdf
   FAIL engine spawned 16 times in a frame
   ERROR cycle 4375: bit_drop 1, expected 0
   ERROR cycle 4415: frame_ready low for 1 cycle: records is 11, expected 16
   ERROR cycle 4415: bits dropped is 3, expected 0
   ERROR cycle 4415: record 1 entered 4 cycles after the one before, not 3
   FAIL frame_ready low for 1 cycle at back-to-back frames
   ERROR cycle 6737: frame_ready low for 2 cycles: records is 9, expected 16
   ERROR cycle 33819: frame_valid 0, expected 1
   5 passed, 4 failed

The record at cycle 901 carries ID ``0xA5A51234``, the frame that was begun
before the 16 spawns. After 17 spawns the 4-bit generation differs, so that
test passes on release 1.3 as well. The queued-bit and drop tests pass there
too, because bits carried the generation from the engine.

``make unit-frame-hold-fails`` runs the back-to-back test alone with
``+ready_hold=3``. ``frame_ready`` then stays low for three cycles at each
offer, and the target passes only if the run fails with the decoder's
assertion::

   ERROR: ./rtl/mdec_frame_decode.sv:313: mdec_frame_decode: a found frame would replace one that waits

On the release 1.3 copy, which has no such assertion, the run also fails,
but the target fails because the message is missing.

Mutant proofs
-------------

The generation register no longer exists, so the checks of mutant 102 of
release 1.2.1 (bit 3 of the generation count inverted) and the checks whose
bad input was a change of the generation have no subject. They were removed
from ``tests/mutants.mk`` and their files deleted:

=============================  ===================  ==============================
Check                          Kind                 What it stated
=============================  ===================  ==============================
``engine_gen_bit3``            proof                the mutated count is the true
                                                    count renamed
``frame_gen_relabel``          proof                the decoder gives the same
                                                    outputs under that renaming
``engine_gen_unreset``         bad input            ``gen`` never reset
``engine_gen_bit2``            bad input            bit 2 of ``gen + 1`` inverted
``frame_gen_low_bits``         bad input            only bits 2 to 0 of the
                                                    generations compared
=============================  ===================  ==============================

``frame_miter.sv`` went with them. Its only property was that the decoder
cannot tell renamed generations apart, and two copies of the release 1.4
decoder with the same inputs would state nothing. The generation ports and
the ``GEN_RELABEL`` part of ``engine_miter.sv`` are gone, and the miter
compares ``cls``, ``px`` and ``py`` under ``commit_q`` as before.
``bus_check.sv`` drops ``bit_gen`` and leaves the new ``spawn_valid`` and
``spawn_engine`` open. ``bus_one_commit`` stays, and it now states that the
engine number, class and position that the manager registers come from one
engine. The patches were made again on the new RTL: ``engine_cls_unreset``
(whose context held the ``gen`` lines), and the line numbers of
``engine_merge_pending_unreset``, ``engine_edge_short_stuck``,
``engine_short_unlocked`` and ``bus_join_beside_match``. The assertions and
assumptions of the other checks are unchanged.

``make -j 3 mutant-proofs mutant-proofs-fail`` took 448 s on the committed
files, every run as expected (612 s in the run before, with the same
results). Times are SymbiYosys's own:

====================================  ==========  ============================  ======
Check                                 Must        Result                        Time
====================================  ==========  ============================  ======
``engine_cls_unreset``                prove       PASS                          115 s
``engine_merge_pending_unreset``      prove       PASS                          126 s
``engine_edge_short_stuck``           prove       PASS                          123 s
``engine_event_fields``               prove       PASS                          158 s
``bank_clear_term``                   prove       PASS                          323 s
``ctrl_clear_credit``                 prove       PASS                          0 s
``bus_stage7_read``                   prove       PASS                          46 s
``bus_one_commit``                    prove       PASS                          41 s
``engine_short_unlocked``             fail        ``emit_q``, step 5            30 s
``engine_event_fields_on_spawn``      fail        ``emit_q``, step 5            2 s
``bank_read_term``                    fail        sweep state, step 5           2 s
``bank_clear_term_unruled``           fail        write enable, step 3          1 s
``ctrl_credit_in_clear``              fail        the clear rule, step 11       0 s
``bus_stage7_read_early_spawn``       fail        an enable before the first    59 s
                                                  load, step 5
``bus_one_commit_join_beside_match``  fail        two commits, step 15          113 s
====================================  ==========  ============================  ======

Not checked
-----------

- With ``engine_gen_unreset`` gone, no bad input shows that the engine miter
  catches a lost reset. ``engine_cls_unreset`` and
  ``engine_merge_pending_unreset`` use the same power-up model as before,
  with which that run caught the lost reset of ``gen`` on release 1.3's RTL.
- The unit testbench ran in the simulator only, not in Verilator. It does
  not reset the decoder in mid-traffic, and it sends no bit during the
  history clear.
- The testbench sends no bit of an engine in the cycle of that engine's
  ``spawn_valid``, which the engines' timing in ``units.rst`` rules out. The
  model follows the RTL there (the bit takes the mark as it stood before the
  spawn).
