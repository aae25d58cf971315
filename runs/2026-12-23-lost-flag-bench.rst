Lost flag: specification and testbenches
========================================

Release 1.3 makes bit [38] of a marker report's second beat (bit 102 of the
record) the ``lost`` flag. It is set by a marker report dropped for a full
report queue and is carried and cleared by the next marker report that
enters the queue. Status records neither carry nor clear it, a dropped read
does not set it, and reset clears it. The RTL change is in
``rtl/mdec_report_queue.sv``. This record covers the specification and the
checks, which were written from the specification.

What was added
--------------

- ``doc/interface.rst``: the field in the marker report table, the rule and
  an example under Report queue, and seven rows in the table of cases where
  requests meet (drop then enter, several drops, a status record between, a
  drop while a status record waits, a dropped read, reset, saturated
  ``report_drops``).
- ``tb/mdec_model.sv``: the model keeps the flag, sets it on each drop while
  the host stalls the queue, puts it into bit 38 of each marker report that
  enters and clears it there. ``reset()`` clears it. The top-level testbench
  already compares both beats of every marker report with the model, so bit
  102 is now checked on every marker report of every run.
- ``tests/cases/mdec_model_test.sv``: hand-worked cases for a fill with
  two drops, a waiting read and a dropped read, the status record between,
  the report that carries the flag and the one after it, a dropped read
  alone, reset, and a drop at a saturated ``report_drops``.
- ``tb/mdec_tb.sv``: the testbench counts marker reports with and without the
  flag. The config and backpressure runs, the two that fill the queue, send
  one marker of two frames after the release and require exactly one report
  with the flag and one without. Each of them fails if it never saw both
  values. The backpressure run then fills the queue a second time, resets
  the core with the flag set, and requires both reports of the next marker
  to arrive without it. The fill of the backpressure run moved into a task
  (``fill_report_queue``) so that it can run twice, with the same stimulus
  and the same check.
- ``tb/unit/mdec_report_queue_tb.sv``: a unit testbench of the report queue.
  A cycle scoreboard models the capacity of 64 (a record counts until the
  cycle after its second beat is taken), the pending status record and its
  priority over a marker report, ``frame_ready``, the flag, ``report_drop``
  and ``read_drop``. Every beat is compared with the records that entered, in
  order, and a beat must hold while ``rpt_ready`` is low. Directed phases
  come first (fill with several drops, read while full, drop while the read
  waits, second read dropped, release; a dropped read alone; reset with the
  flag set), then 200 bursts of random traffic with long stalls and a few
  resets. The run fails if any of ten cases was never reached.
- ``tools/poppy_unit.sh``: the new unit test is listed, so ``make unit``
  runs it.

Runs
----

All runs were made on the working tree with the RTL change in place.

========================================  ==============================================
Run                                       Result
========================================  ==============================================
sign-off, bench only, testbench of        PASS, 12 runs
3599245 (``build/lost/signoff_base``)
sign-off, bench and coverage, this        PASS bench (16 of 16), PASS coverage (3 of 3)
change (``build/lost/signoff``)
``make bench-sim``                        12 of 12 runs pass in the simulator
``make unit``                             4 passed, 0 failed (report_queue included)
unit testbench in Verilator 5.046,        BENCH PASS each
seeds 1, 2 and 3
``make model-cases``                      model cases pass
``make model-cases-fails``                the 15-bit fault is still caught
========================================  ==============================================

Both sign-off runs used ``signoff/perdido_mdec.toml`` with ``-j 4``.

The config run ends with ``1 marker reports with the lost flag, 69
without`` and the backpressure run with ``1 marker reports with the lost
flag, 79 without``. The unit testbench (seed 1 in the simulator) ends with
``18130 cycles: 1586 marker reports entered (913 with the lost flag checked
at the port, 468 without), 1330 status records, 9408 reports and 1044 reads
dropped, 5 resets``.

Time of the 12 runs in Verilator, each binary run alone, summed:

=====================  ===============  ===============
Run                    3599245 (s)      this change (s)
=====================  ===============  ===============
config                 0.81             0.82
backpressure           1.00             1.49
all 12                 14.0             13.8
=====================  ===============  ===============

The total stays well under the 40 s that sign-off allows.

Checks seen to fail
-------------------

=========================  ============================================================
Bad input                  Outcome
=========================  ============================================================
model, flag forced to 0    backpressure run, simulator and Verilator: ``BENCH FAIL
                           backpressure: 1 errors`` on ``marker report
                           0000045407660764 ..., expected 0000041407660764 ...``
model, flag forced to 0    ``tools/poppy_model_cases.sh``: 2 mismatches (first report
                           after the drops, report after a saturated count)
RTL and model, flag 0      backpressure run: both counts fail, with ``0 reports with the
                           lost flag and 2 without after the drops`` and ``0 marker
                           reports with the lost flag and 80 without``
RTL, flag 0                unit testbench fails at cycle 342 (beat 1 differs in bit 38)
RTL, flag never cleared    unit testbench fails at cycle 346
RTL, status clears flag    unit testbench fails at cycle 342
=========================  ============================================================

The model copy was made with sed, as ``model-cases-fails`` makes its copy.
The RTL copies were made under ``build/lost/``. ``rtl/`` was not changed.

Diff against release 1.2.1
--------------------------

``git diff --stat 3599245 -- tb tests doc design.json``, with the new unit
testbench counted as added lines:

=================================  =========  =======
File                               Added      Removed
=================================  =========  =======
doc/interface.rst                  28         1
tb/mdec_model.sv                   5          1
tb/mdec_tb.sv                      69         14
tb/unit/mdec_report_queue_tb.sv    381        0
tests/cases/mdec_model_test.sv     62         0
design.json                        0          0
=================================  =========  =======

No check or case was removed or weakened. Every removed line of the diff
(``git diff 3599245 | grep '^-'``) was compared with the added lines. The 14
lines of ``tb/mdec_tb.sv`` are the backpressure fill and its two
declarations, which moved unchanged into ``fill_report_queue``, with the same bound of 70
to 100 reports. The model line is the marker report's second beat, in which
bit 39 stays 0 and bit 38 now holds the flag. The document line is the table
row for bits [39:38], now split into two rows. ``check_report`` still
requires bits [39:38] to be 0 in the retire run, where no report is dropped.
No run was removed from ``design.json``.

Not checked
-----------

- ``report_drops`` at saturation is covered by the model's hand-worked case
  only. 65,535 drops take too long for a run of the top-level testbench, and
  the counter is outside the report queue.
- The unit testbench checks ``frame_ready`` and the capacity against the
  rules in the module's header and ``doc/units.rst``. The interface document
  does not specify these internal ports.
- The unit testbench ran in Verilator by hand, with the kit models that
  sign-off writes for the top. It is not part of sign-off's bench, because
  that takes benches of the top only. Mutants were not run.
