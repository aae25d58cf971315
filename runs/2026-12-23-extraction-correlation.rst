Extraction against sign-off
===========================

Sign-off read release 1.1's worst setup path, from map bank 7 to the
classifier, 0.34 ns slower than the timing stage did (+0.220 ns against
+0.557 ns at ``u_classifier.cls_hit``), and the stage kept 0.5 ns of setup
in hand to cover that. The 100 worst functional setup endpoints of
sign-off's slow corner (the release run's ``sta.tsv``) were timed on the
routed release 1.1 database with ``constraints/func.sdc``, the flow's slow libraries and
each set of parasitics in turn (``make compare-extraction``, 4 threads).
Read there, sign-off's own SPEF gives its slack within 2 ps at every
endpoint, so the gap is in the parasitics and not in the timer.

Cause
-----

Two settings differed, and the comment that explained the margin (11% more
resistance and capacitance at sign-off) had the wrong one.

- Via resistance. The platform's RC script sets fitted via values for
  placement estimates, and ``set_layer_rc`` without a corner also writes
  them into the database (``Via1`` to ``Via4`` 2 ohm, ``TopVia1`` 0.4 ohm,
  ``TopVia2`` 0.22 ohm). Extraction takes vias from the database, so the
  flow extracted every via at a tenth of the kit's LEF value, which
  sign-off uses.
- Corner scaling. Sign-off reads its one extraction with 1.12 times the
  capacitance at the slow corner and 0.88 times at the fast one, resistance
  unchanged (``*C_UNIT 1.12 PF`` in its slow SPEF). The timing stage read
  ``eco.spef`` unscaled at both corners.

The rules file is the same at both (the platform's copy equals the kit's),
and no net of the worst paths is missing from either SPEF. On the 1,618
nets of those 100 paths, clock nets included, the sums are:

==========================  ===============  ===============  ==================
Nets of the worst paths     flow, release    flow, kit vias   sign-off, before
                            1.1                               scaling
==========================  ===============  ===============  ==================
resistance                  70.9 kohm        283.5 kohm       284.8 kohm
capacitance                 18,569 fF        18,569 fF        17,630 fF
of which coupling           8,464 fF         8,462 fF         3,276 fF
==========================  ===============  ===============  ==================

The nets run mostly on Metal5 (65 mm of 123 mm) and pass 12,092 vias. The
kit's values add 18 ohm to each of the 11,740 vias from Via1 to Via4 and
3.6 ohm to each of the 352 on TopVia1, which makes up the 213 kohm that the
flow was missing.
With the kit's vias the resistance of each net is within 1% of sign-off's.
Sign-off grounds couplings under 0.1 fF, and both timers take couplings as
ground, so only the total counts.

The totals still differ by the extractor itself. Before scaling, sign-off
gives short Metal2 and Metal3 nets about 11% less capacitance than the flow,
long Metal4 and Metal5 nets the same within 3%, and the eight TopMetal1 nets
16% less. The extraction options that both programs take
(``-coupling_threshold``, ``-max_res``, ``-cc_model``, ``-context_depth``)
moved the flow's totals by under 2%, so this was left as it is. It keeps the
flow on the safe side.

Fix
---

``flow/settings.tcl`` lists the kit's via resistance and sign-off's scale
per corner. ``flow/route.tcl`` and ``flow/eco.tcl`` set the via resistance
on the database before they extract, and read each extraction through
``read_extraction``, which gives every slow scene a copy scaled by 1.12 and
every fast scene one scaled by 0.88. ``eco.spef`` itself stays unscaled for
the hand-off views, which scale it the same way.

The repair on extracted wires extracts by itself and times all scenes on
that one result, so it cannot scale by corner. It now reads rules with
every capacitance of the kit's rules multiplied by 1.12, which the settings
write into ``build/flow/lib``. An extraction with them has 1.1200 times the
capacitance of the plain one on every net, and the same resistance. Its fast
scenes then see 27% more wire load than sign-off, which moved the hold slack
of the 100 worst fast endpoints by -0.030 to +0.026 ns.

Results
-------

Flow slack minus sign-off slack over the 100 endpoints (positive means the
flow was optimistic), on the same routed database:

===========================================  =======  ======  =======  =========
Flow parasitics                              mean     max     min      std. dev.
===========================================  =======  ======  =======  =========
``eco.spef`` as the stage read it            +0.235   +0.704  +0.051   0.108
kit vias only                                +0.171   +0.494  +0.018   0.092
corner scale only                            -0.047   +0.142  -0.216   0.054
both, extracted again with the new settings  -0.118   -0.063  -0.205   0.023
===========================================  =======  ======  =======  =========

The first and last rows are ``make compare-extraction`` with and without
``COMPARE_SPEF``, both with ``COMPARE_SIGNOFF_SPEF``, which adds the last
column (sign-off's SPEF in the flow's timer). The middle rows came from
one session with the same endpoints, which read a re-extraction with the
kit's vias and a copy of ``eco.spef`` whose ``C_UNIT`` was edited. The first
rows of the table before and after::

  rank  endpoint                                   sign-off      flow   flow-so   so-spef
     1  u_config.status_value[13]$_DFF_P_/D          0.0921    0.5308   +0.4387    0.0936
     2  u_classifier.cls_class[3]$_DFF_P_/D          0.2130    0.5744   +0.3614    0.2126
     3  u_classifier.cls_hit$_DFF_PP0_/D             0.2195    0.5575   +0.3380    0.2196

     1  u_config.status_value[13]$_DFF_P_/D          0.0921   -0.1002   -0.1923    0.0936
     2  u_classifier.cls_class[3]$_DFF_P_/D          0.2130    0.1007   -0.1124    0.2126
     3  u_classifier.cls_hit$_DFF_PP0_/D             0.2195    0.1136   -0.1060    0.2196
  compare: 100 endpoints, flow minus sign-off slack: mean -0.118, max -0.063, min -0.205, standard deviation 0.023 ns

At the fast corner the 100 worst hold endpoints moved from a flow that was
up to 0.051 ns optimistic (mean +0.021) to within 0.013 ns of sign-off
(mean -0.001).

Margin
------

With the new settings the flow reads every one of the 100 endpoints at
least 0.063 ns worse than sign-off, so the extraction needs no setup margin.
The timing stage now keeps 0.05 ns (``ECO_SETUP_MARGIN``, 0.5 before), about
twice the remaining standard deviation. That is for endpoints beyond the
100 and for the repair's quicker pricing of nets away from the worst
paths.

Timing stage with the new settings
----------------------------------

The timing stage was run once with the new settings on release 1.1's routed
database (``final.odb`` of the release build, 4 threads, 3.5 minutes), and
``signoff run --only slack`` and ``--only electrical`` judged its result.
Its lines::

  eco: routed layout_slow setup wns -0.106 tns -0.692, hold wns 0.248 tns 0.000
  eco: 127 port buffers, 36 cells added or resized for limits, 323 nets routed again
  eco: repaired layout_slow setup wns 0.068 tns 0.000, hold wns 0.248 tns 0.000
  eco: 0 router violations, 0 antenna violations
  eco: extracted layout_fast setup wns 2.581 tns 0.000, hold wns 0.074 tns 0.000

==============================  ==================  ==================
Figure                          release 1.1         new settings
==============================  ==================  ==================
setup margin of the stage       0.5 ns              0.05 ns
setup slack, flow               +0.531 ns           +0.068 ns
setup slack, sign-off           +0.092 ns           +0.164 ns
hold slack, sign-off (fast)     +0.074 ns           +0.074 ns
cells added for limits          10                  36
sign-off slack items            60 of 60            60 of 60
sign-off electrical items       28 of 28            28 of 28
==============================  ==================  ==================

The comparison on this database gave a spread of mean -0.119, max -0.059,
min -0.228 and standard deviation 0.030 ns, with the worst endpoint
(``u_bank[3].res_stab[0]``) at +0.068 ns in the flow and +0.164 ns at
sign-off. The port buffer step now sees the slow corner's load with its 15%
in hand, so it added 36 cells for limits instead of 10. Its detailed router
calls left 204 violations, which the repair's own routing then cleared.

Release 1.2
-----------

The whole layout of release 1.2 (``b2c44b4``: clock gates, column straps,
keep-outs, spare flops) was then built with these settings, and ``make
compare-extraction`` set its flow slack beside the slack of its partial
sign-off (``--only slack,electrical,clocks,power,ir,routing``), whose layout
the record run rebuilds::

  rank  endpoint                                  sign-off      flow   flow-so
     1  u_bank[1].res_half[4]$_DFF_PP0_/D           0.1759    0.0597   -0.1162
     2  u_bank[1].res_half[3]$_DFF_PP0_/D           0.1893    0.0695   -0.1198
    ...
   100  u_bank[5].u_period.u_macro/A_DIN[25]        0.4509    0.3157   -0.1352
  compare: 100 endpoints, flow minus sign-off slack: mean -0.108,
           max -0.016, min -0.160, standard deviation 0.018 ns

Every one of the 100 worst endpoints reads worse in the flow than at
sign-off, the closest by 0.016 ns, so the 0.05 ns that the timing stage
keeps in hand is covered with room. The timing stage ended at +0.060 ns and
sign-off read +0.176 ns on the same layout.

Not checked
-----------

Only functional setup at the slow corner and functional hold at the fast
corner were compared. Shift and capture were not. Of the
sign-off only the slack and electrical groups ran on the trial above. The scripts that time
or analyse ``eco.spef`` on their own (``scripts/mode_timing.tcl``,
``scripts/shift_separation.tcl`` and the IR checks) still read it unscaled.
The 15% slew and load margin of the timing stage was not derived again,
although the repair now sees the slow corner's load.

The comparison script fails on a missing facts file, on a slack line that it
cannot read and on fewer setup endpoints than asked for. Each was tried once
(a copy of the facts without its 25,216 setup lines stopped at "72 setup
endpoints ..., 100 asked for"). The settings stop when the rules file has no
capacitance table to scale, which was tried once with a rules file of one
title line.
