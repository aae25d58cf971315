Model cases run by make and CI
==============================

``tests/cases/mdec_model_test.sv`` holds hand-worked cases for the reference
model in ``tb/mdec_model.sv``: the CRC, the period map table, the issue rule,
the pass-rule hold, spawn, join, merge, retire, the slicer and the frame
decoder. Until now no script ran it. ``make model-cases`` now compiles the
release 1.1 model and cases from ``build/eco/src`` in the four-state
simulator and passes only on the line ``MODEL TEST PASS`` with no
``MISMATCH``. A compile error, a crash, a time-out or a missing pass line
fails it. ``make model-cases-fails`` runs the same cases against a copy of
the model with one planted fault and passes only if that run fails with a
``MISMATCH``. Both run in the sources lane of CI after the unit tests.

Cause of the old mismatches
---------------------------

The release 1.0 form of the file does not compile against either model,
because the model since keeps the last-transition map as ``last_pol`` and
``last_time`` over full-width time, not ``last_map``. With only that line
replaced, the release 1.0 cases fail six checks against the release 1.1
model, in the slicer's history and the frame decoder. Emitted bits now pass
through the timed bit queue, so they reach the decoder only when
``take_bits`` runs past their arrival. The release 1.1 form in
``eco/tests.patch`` (since ``040d4c8``) already calls ``take_bits`` and feeds
the decoder one bit every four cycles, and it passed as it stood.

Every expected value of the release 1.1 form was worked again by hand from
``doc/interface.rst``, and each agrees with the model, so none was changed.
In the merge case, for example, the eighth update of engine 0 (issued in
cycle 25) moves it to x = 104 pixels, 4 from engine 1, so the merge frees it
at the end of cycle 35. The event issued in cycle 27 still picks engine 0
and is dropped, since its winner is freed by a merge at the end of i + 8,
and so is the one issued in cycle 29, whose winner is freed after the end of
i + 5. The CRC values were checked with a bytewise CRC-8 (polynomial 0x07,
initial 0): 0x07, 0x1C and 0xCA. No finding was made where the model
disagrees with the specification.

New cases
---------

The retire cases of release 1.1 covered silences of 8,000 us (kept), 8,001,
67,000 and 65,546 us, 30,000 us (kept) followed by 60,000 us in all, and a
step back. The new cases add silences of whole multiples of 32,768 us, at
which the low 15 or 16 time bits come back to where they were, and silences
just under the retire time:

============================  ============  ======================  ============
Silence after the spawn       Retire time   Expected                Checks
============================  ============  ======================  ============
32,768 us                     8,000 us      retired, engine free    2
65,536 us                     8,000 us      retired, engine free    2
98,304 us                     8,000 us      retired                 1
32,768 us                     32,767 us     retired, engine free    2
7,999 us                      8,000 us      kept, engine in use     2
32,766 us                     32,767 us     kept, engine in use     2
============================  ============  ======================  ============

Planted fault
-------------

``model-cases-fails`` ages engines over 15 time bits, which is the rule of
release 1.0, by a ``sed`` on a copy of the model in ``build/model_cases``::

   MISMATCH retires at 167,000 us, 1,464 us in 15 bits: 0, expected 1
   MISMATCH retires after 32,768 us: 0, expected 1
   MISMATCH engine 0 free after 32,768 us: 1, expected 0
   MISMATCH retires after 65,536 us: 0, expected 1
   MODEL TEST FAIL (10)

With the full-time retire cases taken out of a scratch copy of the cases,
the faulty model passes them and ``model-cases-fails`` stops with an error.
Two other faults were run by hand: the CRC polynomial 0x09 fails the three
CRC cases, and a retire comparison of ``>=`` fails "retires at 108,000 us".

What was run
------------

==============================================  ==================  ==================
Run                                             Before              After
==============================================  ==================  ==================
``make model-cases``                            no target           model cases pass
checks in the release 1.1 cases                 75                  86
15-bit ages (``make model-cases-fails``)        3 mismatches        10 mismatches
release 1.0 cases with release 1.0 model        compile error       unchanged
release 1.1 cases in Verilator, by hand         pass                pass
==============================================  ==================  ==================

The script was also seen to fail on a compile error (the release 1.0
cases), on a missing pass line and on a time-out (a copy of the script
limited to 5 s, with an endless loop in the cases). ``eco/tests.patch`` was
regenerated, and ``scripts/eco_sources.sh`` into a fresh folder gives the
edited cases file exactly and leaves every other file as before. Both
targets together took under a second.

Open
----

``scripts/ci.sh`` was not run whole, only its new step's command. Many cases
read the model's own counters and engine fields (joins, stale drops,
``last_t``), which the specification does not name. The model keeps
``last_t`` over the full time (100,000 in the retire cases), while the
specification's engine table gives the RTL's 16 bits, which hold the same
ages for every step under 32,768 us. The frame decoder cases build their
frame with the model's own ``crc8``, so a CRC fault shows only in the three
CRC cases.
