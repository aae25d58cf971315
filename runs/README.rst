Runs
====

One row per run that reached a stage. Figures are at the slow corner unless
the column says otherwise; a dash means not measured at that stage.

==========  ==========  ===========  ========  ========  ==========  =========  =====  ===========  ======================================
Date        Commit      Stage        WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC    Area (mm2)   Record
==========  ==========  ===========  ========  ========  ==========  =========  =====  ===========  ======================================
2026-12-21  442a5b1     synthesis    -1.824    -         -           -          -      1.330        2026-12-21-first-synthesis.rst
2026-12-21  fde4f32     placement    +0.047    0         -0.526      -          -      4.180        2026-12-21-placement.rst
==========  ==========  ===========  ========  ========  ==========  =========  =====  ===========  ======================================

Area is the cell area after synthesis, and cells with macros after placement.
The synthesis WNS is the synthesis tool's own estimate.
