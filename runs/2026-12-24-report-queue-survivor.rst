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

Not run
-------

The sign-off mutant check was not run again, so mutant 90 is shown caught
only by the runs above. The meetings of a marker report and a status record
are internal and were counted by a probe in a scratch copy, not by the
testbench, which sees only their outcome at the ports.
