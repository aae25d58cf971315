Mutant 90: a marker report beside an entering status record
============================================================

The mutant check of the release 1.4 RTL (sign-off of 0bb5a47) left this
survivor in the control draw::

   90,control,survived,,"rtl/mdec_report_queue.sv:73: u_report.status_enter stuck at 0 in '~status_enter', in the logic of u_frame.frame_ready"

With it, ``frame_ready`` stays high. A marker report offered in the cycle in
which the pending status record enters the report queue loses the write port
to the status record, yet the frame decoder takes it as accepted. The report
is neither written nor counted in ``report_drops``, and the ``lost`` flag is
not set. The real queue holds ``frame_ready`` low for that cycle, so the
report enters one cycle later, or is dropped and counted if the status record
filled the queue. The bench of that sign-off run had no ``takes`` run.

Copies under SRC_DIR
--------------------

The mutant was first run from a copy of ``rtl/`` and ``tb/`` with the line
changed, through ``SRC_DIR`` of the bench runner (``$(BENCH)``). The file
lists name paths from the top of a checkout (``rtl/mdec_sync.sv``), and the
simulator takes the paths of ``-f`` from the working folder, which is the
checkout. Every run with ``SRC_DIR`` therefore simulated the checkout's own
RTL and testbench, and ``takes``, ``config`` and ``backpressure`` passed on
the "mutant". The first warning of each log named ``rtl/mdec_sync.sv``, not
the copy's file, and a copy whose ``tb/files.f`` names an extra file failed
because that file could not be read from the checkout.

The bench runner and ``scripts/run_bench.sh`` (Verilator) now prefix each
listed path with the copy, and stop when a list is missing or empty. The
unit runner (``$(UNIT)``) names each unit's files with the prefix, except
for the top smoke test, which read the list in the same way and is fixed in
the same way. The logs of the copy now name ``build/mut90/rtl/mdec_sync.sv``,
the copy with the extra file runs it, and a copy with a syntax error added
to ``perdido_mdec.sv`` fails the top smoke test.

On the real mutant the testbench before this change already fails ``takes``
and ``bits`` (simulator, seed 1). ``config`` and ``backpressure`` pass::

   bits FAIL: ERROR cycle 17262: status record of register 25 after 8 marker reports, expected 9 to 9
   takes FAIL: ERROR cycle 122281: register 21 reads 420, expected 432 to 432

Both failures come from the model's value of a counter or its count of
reports before a status record. Neither run states the rule.

Bench change
------------

The ``takes`` run reads ``report_drops`` before and after its 36 bursts with
the queue full and requires it to rise by one for each marker report made
(432). A queue probe in a scratch copy counted 12 cycles in those bursts in
which a marker report was offered as the status record entered. It then
retires the markers and sends six more bursts with ``rpt_ready`` high, so
the queue has space. A read is offered 12 to 17 cycles after the first
frame of each burst is found, which moves the status record's entry across
the three cycles between takes. Every one of the 72 reports must arrive,
exactly one carries the ``lost`` flag left by the drops, and
``report_drops`` must not change. The probe counted two meetings in these
bursts, both with three records in the queue.

==============================================  ===================  =================================================
Run                                             Real RTL             Mutant 90
==============================================  ===================  =================================================
``takes``, simulator, seed 1, before            pass, 122,478 cyc.   register 21 reads 420, expected 432 (model)
``takes``, simulator, seed 1, after             pass, 141,288 cyc.   ``report_drops 420 after the bursts, expected
                                                                     432``, then a missing report in the bursts with
                                                                     space (cycle 131279)
``takes``, Verilator, seed 12, after            pass                 ``report_drops`` at cycle 122282, missing report
                                                                     at cycle 132506
``bits,takes``, Verilator, seed 12, after       pass, 7.5 s          fails in ``bits`` at cycle 18668
==============================================  ===================  =================================================

The failing lines on the mutant, simulator, seed 1::

   ERROR cycle 121058: report_drops 420 after the bursts, expected 432, one for each marker report made
   ERROR cycle 131279: marker report 0000080602800220 000194589c2503a6, expected 0000080501400330 00019458b66a6c4e (event issued in cycle 131258)

All sixteen runs pass on the real RTL in the simulator. In the Verilator
build the twelve runs of ``design.json`` pass and take 35.7 s together on an
idle machine (``bits,takes`` 7.5 s, ``wrap`` 8.9 s), against the sign-off's
40 s. The bursts with space add 18,810 cycles to ``takes``.

The mutant in the netlist
-------------------------

The record run at ``59874fb`` still listed mutant 90 as a survivor. Its
mutated netlist shows why the runs above do not apply to it. Synthesis
built the next state of the frame decoder's ``frame_valid`` from
``status_enter`` itself, not from ``frame_ready``, so the mutated net feeds
only the report queue's two terms::

   frame_write = frame_valid & frame_ready & space
   frame_drop  = frame_valid & frame_ready & ~space

With the mutant both act as if ``frame_ready`` were 1. ``frame_drop``
cannot change, since a status record enters only with space. ``frame_write``
becomes 1 in the cycle in which a marker report meets the entering status
record. The status record still takes the write port and the marker report
still enters a cycle later, but ``lost <= frame_drop | (lost & ~frame_write)``
clears the flag. The fault therefore shows only when the flag is set, the
first marker report after the drops meets the status record, and the queue
still has a slot for that report in the next cycle. In the full-queue
bursts of ``takes`` the report is dropped again and sets the flag again, and
in the bursts with space the flag was already clear at the meetings.

``takes`` now ends with five trials. Each fills the queue with status
records, lets one frame of a marker be dropped, takes three records without
a marker report entering, and offers a read of 0x23 at an offset of -2 to
+2 cycles from the entry of the marker's next frame, found with the model's
new ``frame_due()``. Every trial requires the first marker report after the
drop to carry ``lost`` = 1, the next one 0, and ``report_drops`` to grow by
the drops made. A probe in a scratch copy showed the status record and the
report meeting at offset 0 with 61 records in the queue. The model had put
frames taken in the cycle before a read's issue, or in its issue cycle,
ahead of the read's status record when the host held the queue with space
left. The queue puts the status record first, and offsets 0 and +1 failed
on the real RTL until the model did the same. With exactly one slot left
the model would still give it to the frame. No run reaches that case.

A source copy whose report queue computes ``frame_write`` and ``frame_drop``
without ``frame_ready`` (the netlist mutant's effect) fails ``takes`` in the
simulator and in Verilator (seed 12)::

   ERROR cycle 163858: marker report 0000080401500730 000206f4b2b24704 carries lost = 0, expected 1 (frame taken in cycle 161828)
   ERROR cycle 163870: marker report taken in cycle 163858, the first after 1 drops, has lost = 0, expected 1 (offset 0)

Only the offset 0 trial fails. On the real RTL all sixteen runs pass in the
simulator, and the design entry ``bits,takes`` (seed 12) takes 8.2 s in
Verilator (7.5 s before). ``takes`` ends at 179,000 cycles (142,000 before).

Not run
-------

The meetings of a marker report and a status record are internal and were
counted by probes in scratch copies, not by the testbench, which sees only
their outcome at the ports.

Sign-off
--------

The release run from a clean checkout of ``f48a031`` lists mutant 90 as
caught::

   90,control,caught,"test=bits,takes,seed=12","rtl/mdec_report_queue.sv:73: u_report.status_enter stuck at 0 in '~status_enter', in the logic of u_frame.frame_ready"

The mutant check passed with 28 of 30 and 19 of 20 (survivors 20, 29 and
108, which have proofs).
