Retire fix: the ECO on release 1.0, and the new layout
======================================================

Release 1.0 compared 15-bit ages, so an engine could outlive a silence of
more than 32,768 us (F1 in ``doc/design_review.rst``). The revised RTL
(``eco/rtl.patch``) keeps 16 time bits in each engine and carries a far-step
flag from the ingress to the engines: an event 32,768 us or more after the
one before it, or earlier, retires every engine, and for every shorter step
the 16-bit age is exact. The fix was first applied as a functional ECO on
the routed release 1.0 database. That ECO was proved equal to the revised
RTL and routed clean, but it did not keep the timing and clock limits of the
release, so release 1.1 is laid out anew from the revised RTL by the same
stages as release 1.0. This record gives the figures behind that decision.

Why a gate-level patch
----------------------

Synthesis of the revised RTL keeps every register name of release 1.0 and
adds 89 registers, but it maps the unchanged logic differently. Of the
84,538 gates of the new netlist (buffers and ties left out), 69,029 have no
structural twin in the 1.0 netlist, units with unchanged RTL included, so
the cones of changed registers could not be copied across. The patch was
written at gate level instead (``eco/retire_patch.v``), as an addition to
the 1.0 logic, which stays:

- In each engine the 15-bit test of 1.0 stays, and the patch adds the case
  it misses: bit 15 of the 16-bit age, or a far step. The next state of
  ``match_q``, ``in_use``, ``commit_q`` and ``emit_q`` and the two clock-gate
  enables are the 1.0 nets gated with it.
- The ingress computes the far step from registers it already has, and the
  flag and time bit 15 follow the event through the map controller, the
  classifier and each cluster's event registers as new flops.

================================  =======  ==========
Patch                             cells    area (um2)
================================  =======  ==========
registers (scan flops)            89       .
far step at issue                 130      1,211
spawn enables for the clock       79       599
gates
age tests, 48 engines             3,840    34,307
next-state gates, 48 engines      336      3,048
spare groups (20)                 180      1,669
================================  =======  ==========

Each new flop took the clock, reset and scan enable of a 1.0 register in its
clock group and was spliced into the shortest chain of that group (chains
of 705 to 709 flops). Twenty spare groups of two inverters, two NAND2, two
NOR2 and two MUX2 gates, inputs on a tie-low cell, went into free sites along
the engine band (12) and the bank channel between the first two SRAM rows
(8). ``make retire`` runs this stage (``eco/retire.tcl``) on the 1.0
database, and ``make retire-timing`` the timing stage after it.

Placement and routing of the patch
----------------------------------

Every 1.0 cell was locked while the new cells were placed: the age tests
over the area of their engine's time registers, the gates next to the pins
they drive, spread by the placer at a density of 0.7 and legalized. No 1.0
cell moved, was resized or was removed in this stage (4,664 cells added),
as a compare of the two DEFs showed.

The route of the touched nets alone (incremental global route, their wires
removed, detailed route) stopped with violations over the two small SRAMs
in the middle of the strip. Engines 0 to 7 have their time registers south
of those SRAMs and the rest of their logic north of them, so the new nets
cross there on Metal5 and TopMetal1:

======================================================  ========================
Attempt                                                 Router violations left
======================================================  ========================
new cells at one point per engine, legalized only       12,816 (2,025 cells
                                                        moved over 12 rows)
new cells spread by the placer, density 0.8 / 0.7       1,600 / 1,570
age tests and gates placed apart                        1,306
violating nets and short nets within 10 to 80 um of     from 0 to 600, varying
a violation routed again, up to eight rounds            from run to run
the same with the long 1.0 nets kept                    about 1,400 after three
                                                        rounds
every signal net routed again (120,021 nets), every     0
cell in place
======================================================  ========================

The runs that closed the route by ripping up nets around the violations
lengthened long 1.0 nets across those SRAMs. The timing stage then ended at
-0.18 to -0.73 ns (flow extraction, slow) on paths through
``u_engines.u_engine[5]._1291_``, whose net grew from 0.06 pF to 0.14 pF
(0.79 to 1.68 ns). With every signal net routed again, the timing stage
ended at +0.477 ns.

Sign-off figures of the ECO
---------------------------

The equivalence check proved the routed netlist of the timing stage equal to
the revised RTL (``Verdict: EQUIVALENT (exit 0)``). The sign-off command,
``--only frozen,slack,electrical`` on that layout, gave:

======================================  ======================================
Check                                   Result
======================================  ======================================
slack                                   60 of 60, setup +0.090 ns, hold
                                        +0.0075 ns
electrical                              19 of 28: 25 clock-tree leaves drive
                                        9 to 12 pins, over the limit of 8
frozen, placement                       4,508 cells of release 1.0 moved by
                                        the timing stage, 1,636 resized
======================================  ======================================

The new flops had taken their siblings' clock leaves. A twin of each
overloaded leaf's buffer (25 of them), on the same input where that net had
room, mends the fanout; with it the timing stage ended at -0.153 ns, and at
-0.124 ns with every 1.0 cell locked through its repair. The worst paths
were again the 1.0 nets of engines 0 to 7 that cross the middle SRAMs.

Decision
--------

The ECO as built needs its timing stage to move 1.0 cells and still misses
setup once the clock limit is met, because the patch for engines 0 to 7
crowds the routes across the middle SRAMs, where release 1.0 has no room
left. Release 1.1 is therefore laid out from the revised RTL's netlist by
the same stages and settings as release 1.0 (``make release-gds``, in
``build/eco``). The ECO scripts stay, so the figures above can be made
again. The spare groups above belong to that ECO stage; the release 1.1
layout places its own (``runs/2026-12-22-spare-cells.rst``).

Release 1.1 laid out anew
-------------------------

=====================================  ===============  ===============
Figure                                 release 1.0      release 1.1
=====================================  ===============  ===============
cells after synthesis                  100,108          102,503
utilization at placement (check)       62.82%           63.01%
global route overflow                  0                158 tracks in
                                                        126 gcells
router and antenna violations          0                0
setup after the timing stage, flow's   +0.338 ns        +0.331 ns, and
own extraction, slow                                    +0.520 ns at a
                                                        0.5 ns margin
setup, sign-off, func slow             +0.124 ns        -0.019 ns, and
                                                        +0.121 ns at a
                                                        0.5 ns margin
hold, sign-off, fast                   +0.077 ns        +0.071 ns
chains                                 702 to 703       707 to 708
=====================================  ===============  ===============

The whole sign-off (``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``539e6d9``) ended::

  SIGNOFF FAIL perdido_mdec (not signed off): 28 passed; failed: slack; open: mutants; not applicable: frozen, levels, faults, record
  fail setup/func/slow_1p08V_125C: -0.0193 ns (at least 0), u_bank[0].res_half[6]$_DFF_PP0_/Q to u_classifier.cls_class[0]$_DFF_P_/D; 1 of 25216 endpoints miss

The flow's extraction had given that layout +0.331 ns, so sign-off's took
0.35 ns from this path, against 0.21 ns from the worst path of release 1.0.
Release 1.1's timing stage now keeps 0.5 ns of setup in hand (release 1.0's
keeps 0.3 ns, so its database is unchanged). On that layout the flow's
extraction gave +0.520 ns, and ``signoff run --only slack,electrical``
passed 60 of 60 slack items (setup +0.121 ns func slow, +1.926 ns shift
slow, +2.604 ns fast; hold +0.071 ns) and 28 of 28 electrical items. The
equivalence check proved both layouts' routed netlists equal to the revised
RTL. The whole sign-off was not run again on the new layout.
