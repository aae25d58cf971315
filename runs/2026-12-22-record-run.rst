Record run of release 1.1
=========================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of ``6612d9b`` with an empty build folder. It built release 1.1
from the committed sources (synthesis, layout, views), ran the whole
sign-off command and then the project checks, and exited 0 after 73
minutes (``real 73m9.694s``). The command ended::

   SIGNOFF PASS perdido_mdec: 30 passed; not applicable: frozen, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` equal those of the run at
``0b46a77`` on the same layout, whose project checks were cut off when that
machine was shut down. Beside this run, proofs of the mutant survivors ran
on at most 4 threads.

Project checks
--------------

Every project check that ``make signoff`` runs after the command passed:

==============================  ==================================================
Check                           Result line
==============================  ==================================================
chain lengths                   ``ok   16 chains of 707 to 708 flops``
hold cells                      ``ok   373 hold cells ... (0.19%, limit 2.0%)``
shift separation, slow          ``smallest separation 8.993 ns ... target 8.0 ns``
shift separation, fast          ``smallest separation 9.571 ns ... target 8.0 ns``
shift simulation, routed        ``22660 bits checked of 22660 expected, 0 errors``
shift IR                        ``shift power 51.05 mW, VDD 0.494 %, VSS 0.339 %``
capture IR                      ``266.45 mW at 127.5 MHz, VDD 1.168 %, VSS 1.748 %``
four-state check                ``XCHECK PASS: no unknown control output``
views against the layout        ``worst difference 0.0060 ns`` (slow)
map windows against workload    ``compare_power: PASS``
==============================  ==================================================

Mutants
-------

The mutant check passed in this run with 26 of 30 in the general draw and
18 of 20 in control logic. It did not pass in ``signoff run --only
mutants`` on the same commit earlier the same day, on an otherwise idle
machine (398 s, 8 threads)::

   83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The draw and the testbench were the same in both runs. The difference is
survivor 0, ``cls`` of engine 12 without its reset. The check tries to
prove each survivor equivalent with a proof limited to 20 s of CPU. In the
mutants-only run that proof's log is empty, which means it was stopped at
the limit. In the record run it finished (``proofs/proof0.log``), the
mutant was marked equivalent and replaced, and the replacement was caught.
The other four survivors were the same in both runs, and their proof logs
are empty in both.

The command's note that nothing fails under the pending row of the mutant
check was read. The row stays, because the same commit fails that check in
another run. It starts with ``tool:`` and gives both figures.

Release run
-----------

``signoff run --release`` then ran on the build of this run (34.5 minutes,
8 threads, with the mutant proofs beside it) and ended::

   SIGNOFF FAIL perdido_mdec (not signed off): 30 passed; failed: mutants

Its mutant check caught 25 of 30 with the same five survivors, and survivor
0's proof log is empty again. Every other check passed at the release bars.
