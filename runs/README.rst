Runs
====

One row per run that reached a stage. Figures are at the slow corner unless
the column says otherwise; a dash means not measured at that stage.

==========  ==========  ===========  ========  ========  ==========  =========  =====  ===========  ======================================
Date        Commit      Stage        WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC    Area (mm2)   Record
==========  ==========  ===========  ========  ========  ==========  =========  =====  ===========  ======================================
2026-12-21  442a5b1     synthesis    -1.824    -         -           -          -      1.330        2026-12-21-first-synthesis.rst
2026-12-21  fde4f32     placement    +0.047    0         -0.526      -          -      4.180        2026-12-21-placement.rst
2026-12-21  2e4788e     scan         +0.058    0         -0.512      -          -      4.19         scan stage log, ideal clocks
2026-12-21  eaaccba     clock tree   +0.528    0         +0.053 f    -          -      4.232        2026-12-21-clock-tree.rst
2026-12-21  eaaccba     routing      +0.090    0         +0.070 f    8          0      4.235        2026-12-21-clock-tree.rst
2026-12-21  eaaccba     sign-off     -0.150    -0.150    met         -          -      4.235        2026-12-21-first-signoff.rst
2026-12-21  be42675     routing      +0.089    0         +0.068 f    1          0      4.2485       route stage log
2026-12-21  be42675     ECO          +0.370    0         +0.073 f    -          0      4.2507       2026-12-21-routed-eco.rst
2026-12-21  017d545     sign-off     +0.081    0         +0.073 f    -          0      4.2507       2026-12-21-first-signoff.rst
2026-12-21  d40764c     ECO          +0.555    0         +0.076 f    0          0      -            2026-12-21-outline-closure.rst
2026-12-21  d40764c     sign-off     +0.458    0         +0.075 f    -          -      -            2026-12-21-outline-closure.rst
2026-12-21  23d75d6     synthesis    -         -         -           -          -      1.383        2026-12-21-rtl-freeze.rst
2026-12-21  23d75d6     placement    -0.012    -0.014    -           -          -      4.230        2026-12-21-outline-closure.rst
2026-12-21  23d75d6     routing      +0.089    0         +0.073 f    0          0      -            2026-12-21-outline-closure.rst
2026-12-21  23d75d6     ECO          +0.338    0         +0.078 f    -          0      4.3052       2026-12-21-outline-closure.rst
2026-12-21  23d75d6     sign-off     +0.124    0         +0.077 f    -          0      4.3052       2026-12-21-outline-closure.rst
2026-12-22  4b68e2a     retire ECO   -0.153    -0.549    +0.078 f    -          0      -            2026-12-22-retire-eco.rst
2026-12-22  539e6d9     synthesis    -         -         -           -          -      1.399        2026-12-22-retire-eco.rst
2026-12-22  539e6d9     placement    +0.015    0         -           -          -      -            2026-12-22-retire-eco.rst
2026-12-22  539e6d9     routing      +0.243    0         +0.061 f    158        0      -            2026-12-22-retire-eco.rst
2026-12-22  539e6d9     ECO          +0.331    0         +0.075 f    -          0      4.3141       2026-12-22-retire-eco.rst
2026-12-22  539e6d9     sign-off     -0.019    -0.019    +0.071 f    -          0      4.3141       2026-12-22-retire-eco.rst
2026-12-22  b1db093     ECO          +0.520    0         +0.075 f    -          0      -            2026-12-22-retire-eco.rst
2026-12-22  b1db093     sign-off     +0.121    0         +0.071 f    -          -      -            2026-12-22-retire-eco.rst
2026-12-22  6612d9b     sign-off     +0.121    0         +0.071 f    -          0      -            2026-12-22-record-run.rst
2026-12-22  3e7b4dc     sign-off     +0.121    0         +0.071 f    -          0      -            2026-12-22-release-1.1.rst
2026-12-22  f5b9412     placement    +0.015    0         -           -          -      4.2444       2026-12-22-spare-cells.rst
2026-12-22  f5b9412     routing      +0.297    0         +0.075 f    108        0      -            2026-12-22-spare-cells.rst
2026-12-22  f5b9412     ECO          +0.531    0         +0.075 f    -          0      4.3222       2026-12-22-spare-cells.rst
2026-12-22  f5b9412     sign-off     +0.092    0         +0.074 f    -          0      -            2026-12-22-release-1.1.rst
2026-12-22  b231dce     sign-off     +0.092    0         +0.074 f    -          0      -            2026-12-22-release-1.1.rst
2026-12-23  65eda8a     ECO          +0.068    0         +0.074 f    -          0      -            2026-12-23-extraction-correlation.rst
2026-12-23  65eda8a     sign-off     +0.164    0         +0.074 f    -          -      -            2026-12-23-extraction-correlation.rst
2026-12-23  f42117f     placement    -0.251    -2.204    -           -          -      4.2465       2026-12-23-placement.rst
2026-12-23  f42117f     routing      +0.294    0         +0.064 f    3          0      -            2026-12-23-placement.rst
2026-12-23  f42117f     ECO          +0.507    0         +0.074 f    -          0      4.3643       2026-12-23-placement.rst
2026-12-23  f42117f     sign-off     +0.117    0         +0.074 f    -          -      -            2026-12-23-placement.rst
2026-12-23  380df17     placement    +0.015    0         -           -          -      4.2474       2026-12-23-spare-flops.rst
2026-12-23  380df17     scan         +0.012    0         -0.508      -          -      4.2538       2026-12-23-spare-flops.rst
2026-12-23  380df17     routing      +0.164    0         +0.066 f    36         0      -            2026-12-23-spare-flops.rst
2026-12-23  380df17     ECO          +0.508    0         +0.074 f    -          0      4.3242       2026-12-23-spare-flops.rst
2026-12-23  380df17     sign-off     +0.201    0         +0.040 f    -          -      -            2026-12-23-spare-flops.rst
2026-12-23  42f1918     placement    +0.006    0         -           -          -      4.2489       2026-12-23-supply-grid.rst
2026-12-23  42f1918     routing      +0.040    0         +0.054 f    94         1      -            2026-12-23-supply-grid.rst
2026-12-23  42f1918     ECO          +0.549    0         +0.053 f    -          0      4.3282       2026-12-23-supply-grid.rst
2026-12-23  b2c44b4     placement    -0.208    -4.230    -           -          -      -            2026-12-23-release-1.2.rst
2026-12-23  b2c44b4     routing      +0.032    0         +0.065 f    10         0      -            2026-12-23-release-1.2.rst
2026-12-23  b2c44b4     ECO          +0.060    0         +0.076 f    -          0      4.3782       2026-12-23-release-1.2.rst
2026-12-23  b2c44b4     sign-off     +0.176    0         +0.075 f    -          0      -            2026-12-23-release-1.2.rst
2026-12-23  a0289d2     sign-off     +0.176    0         +0.075 f    -          0      -            2026-12-23-release-1.2.rst
2026-12-23  a63b26a     placement    -0.205    -0.907    -           -          -      4.2482       2026-12-23-global-route.rst
2026-12-23  a63b26a     routing      +0.043    0         +0.063 f    0          0      -            2026-12-23-global-route.rst
2026-12-23  a63b26a     ECO          +0.074    0         +0.082 f    -          0      4.3738       2026-12-23-global-route.rst
2026-12-23  a63b26a     sign-off     +0.181    0         +0.082 f    -          0      -            2026-12-23-global-route.rst
2026-12-23  900711b     change       +0.074    0         +0.082 f    -          0      -            2026-12-23-lost-flag-eco.rst
2026-12-23  900711b     sign-off     +0.181    0         +0.082 f    -          0      -            2026-12-23-lost-flag-eco.rst
2026-12-23  511c76a     sign-off     +0.181    0         +0.082 f    -          0      -            2026-12-23-lost-flag-eco.rst
2026-12-24  d11c170     placement    -0.471    -8.528    -           -          -      -            2026-12-24-release-1.4.rst
2026-12-24  d11c170     routing      +0.134    0         +0.058 f    0          0      -            2026-12-24-release-1.4.rst
2026-12-24  d11c170     ECO          +0.127    0         +0.074 f    -          0      -            2026-12-24-release-1.4.rst
2026-12-24  d11c170     sign-off     +0.176    0         +0.073 f    -          -      -            2026-12-24-release-1.4.rst
2026-12-24  40fffd8     sign-off     -         -         -           -          -      -            2026-12-24-release-1.4.rst
2026-12-24  5a574f4     placement    -0.080    -0.122    -           -          -      -            2026-12-24-release-1.4.rst
2026-12-24  5a574f4     routing      +0.015    0         +0.062 f    0          0      -            2026-12-24-release-1.4.rst
2026-12-24  5a574f4     ECO          +0.094    0         +0.065 f    -          0      -            2026-12-24-release-1.4.rst
2026-12-24  5a574f4     sign-off     +0.198    0         +0.064 f    -          -      -            2026-12-24-release-1.4.rst
2026-12-24  59874fb     sign-off     +0.198    0         +0.064 f    -          0      -            2026-12-24-release-1.4.rst
2026-12-24  d8d527f     sign-off     +0.198    0         +0.064 f    -          0      -            2026-12-24-capture-ir-model.rst
2026-12-24  f48a031     sign-off     +0.198    0         +0.064 f    -          0      -            2026-12-24-report-queue-survivor.rst
2026-12-25  88bf0c7     placement    -0.095    -0.098    -           -          -      -            2026-12-25-north-join.rst
2026-12-25  88bf0c7     routing      +0.021    0         +0.072 f    0          0      -            2026-12-25-north-join.rst
2026-12-25  88bf0c7     ECO          +0.108    0         +0.074 f    -          0      -            2026-12-25-north-join.rst
2026-12-25  1f99a0b     sign-off     +0.183    0         +0.073 f    -          0      -            2026-12-25-release-1.5.rst
2026-12-25  1e552f9     sign-off     +0.183    0         +0.073 f    -          0      -            2026-12-25-release-1.5.rst
==========  ==========  ===========  ========  ========  ==========  =========  =====  ===========  ======================================

Area is the cell area after synthesis, and cells with macros after placement.
The synthesis WNS is the synthesis tool's own estimate. Hold marked f is the
fast corner's, the worse of the two. From the routing row on, slack comes
from extracted wires; the sign-off row is the sign-off command's own
extraction (slow corner, maximum RC).

``signoff.csv`` holds the figures of the last whole sign-off run, written by
``signoff run --record`` (commit ``1f99a0b``, release 1.5, ``SIGNOFF
PASS``, whose layout is that of the ``88bf0c7`` rows); the command's own
record check holds later runs to it. The ``1e552f9`` row is release 1.5's
release run (``--release``) on the same layout.
Release 1.4's record was written at ``59874fb``, on the layout of the
``5a574f4`` rows. The ``d11c170`` and ``5a574f4``
sign-off rows are ``--only slack,electrical`` runs (``5a574f4`` with
crossings) on the working build, and the ``40fffd8`` row is the first
record run of release 1.4, stopped after it failed the crossing check. The ``59874fb`` row is that
record run, and the ``d8d527f`` and ``f48a031`` rows are release runs
(``--release``) on the same layout.
Release 1.3's record was written at ``900711b``. Its change
row is the flow's timing of the changed layout in the change stage, and the
``511c76a`` row is release 1.3's release run on that layout. Release
1.2.1's was written at ``a63b26a``. Release
1.2's was written at ``b2c44b4``, and the ``a0289d2`` row is its release
run on that layout. The layout with 8-column via stacks on release 1.2's
straps was built from a working tree that was not committed; its figures
are in ``2026-12-23-global-route.rst``. Release 1.1's was
written at ``f5b9412``, and the ``b231dce`` row is its release run
(``--release``), on the layout of ``f5b9412``. The ``b1db093`` and ``f42117f`` sign-off rows are ``--only slack,electrical``, and the
``380df17`` one ``--only slack,electrical,clocks``, which failed on clock
slew and SRAM output load. The ``4b68e2a`` row
is the timing stage after the retire ECO on the release 1.0 database. The two ``d40764c`` rows are the frozen RTL on the
fixed outline, judged by ``--only slack,electrical``. The synthesis WNS of
``23d75d6`` was not taken down. The two ``65eda8a`` rows are the timing
stage alone, with that commit's extraction settings, on the routed database
of ``f5b9412``, judged by ``--only slack`` and ``--only electrical``.
