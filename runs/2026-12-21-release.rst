Release 1.0
===========

Release 1.0 of ``perdido_mdec`` is commit ``46364d0``. A clean checkout of it
ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release``, which rebuilt
synthesis, the layout and the views and ran the sign-off command with the
release bars, so nothing could be left open::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  mutants      3 of 3 items passed, 3515 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS perdido_mdec: 30 passed; not applicable: lock, frozen, levels, faults

Against the record run at ``23d75d6`` (``runs/signoff.csv``) every recorded
figure came out the same, within the rounding of the file: setup slack
+0.124283 ns, hold slack +0.077151 ns, 127.799 mW, 100,088 cells, die
7,035,113 um2, workload cycles 62,752 and event rate 100%. The layout of the
two commits is the same, since only testbench phases and the record lie
between them, and the committed LEF and Liberty views equal the rebuilt ones.

The mutant check drew the same mutants as the record run and caught 26 of 30
(86.7%) and 18 of 20 (90%), against 26 of 30 and 15 of 20 there, because of
the three tests added in between (``runs/2026-12-21-mutants.rst``).

The release's own ``make signoff`` was stopped after the sign-off command's
verdict, before the project checks. Those ran in the record run at
``23d75d6`` on the same layout, and all passed
(``runs/2026-12-21-outline-closure.rst``, ``runs/2026-12-21-clear-power.rst``).
The lock check is not applicable in a checkout that stands alone; ``signoff
lock`` in the project's folder passes. Nothing is pending in
``signoff/pending``.
