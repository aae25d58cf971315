Spare scan flops
================

The 20 spare groups of release 1.1 held gates only, because a flop outside
the scan chains would break full scan and a metal fix could then add no
state. Each group now also holds two scan flops (``sg13g2_sdfrbp_1``) that
go into the chains like every other register. ``flow/spares.tcl`` ties D
low on the group's second low tie, holds ``RESET_B`` high through a third
tie cell, and gives each flop the clock net and scan enable net of the
nearest scan flop that sits straight on a group clock. The flops' ``SCD``
loops to ``Q``, as the floorplan leaves every scan flop, so the scan stage
needed no change. It takes each spare flop as a single flop, puts it in the
phase group of its x and stitches it by place.

The gates and ties keep their do-not-touch mark, but the flops do not,
because the clock tree builder stops on a do-not-touch sink (ODB-0370). The
second low tie now drives 8 pins (six gate inputs and two D inputs), which
is the kit's fanout limit.

Run
---

The flow ran from synthesis to the timing stage at ``380df17`` (``make
scan`` and ``make eco``, 4 threads, build folder ``build/flow``). The scan
stage printed::

    scan: 11364 scan flops
    scan: groups after moves  2841 2841 2841 2841
    scan: boundaries at x = 2151.6, 2728.6, 3206.2 um
    scan: chain lengths 710 711 710 710 710 711 710 710 710 711 710 710 710 711 710 710

The clock tree stage ran through, and every spare flop ended on a clock
leaf net (``clknet_leaf_*``). Group 10 straddles the boundary between phase
groups 2 and 3 at x = 3,206 um, so its flops went to chains 9 and 13. Every
other group's pair shares a chain.

Checks
------

===================================================  ================================================
Check                                                Result
===================================================  ================================================
``make check-scan`` (scan stage)                     pass, 16 chains of 710 to 711 flops
``make check-scan-final`` (routed layout)            pass, 16 chains of 710 to 711 flops
``make check-scan-fails``                            fails on the cut netlist, as it must
``make check-floorplan``                             pass, 11,364 scan flops, utilization 63.08%
``make scan-flush-final``                            ``SCAN PASS``, 22,764 bits of 22,764, 0 errors
``make scan-flush-final-fails``, group mux fault     both fail as they must (chain 2; chains 8 to 11)
``make equiv``                                       equivalent (exit 0), scan_en held at 0
``make equiv-fails``                                 difference found, as it must
``make check-hold-buffers``                          406 cells, 0.20% of cell area
sign-off, structure, equiv, rtl, crossings, gatesim  pass (6, 6, 7, 8 and 24 items)
===================================================  ================================================

The sign-off checks ran as ``signoff run signoff/perdido_mdec.toml --only
structure,equiv,rtl,crossings,gatesim`` and needed no new entry. The
``[[inserted]]`` entry holds ``scan_en`` at 0, so a spare flop is a
register whose only load is the next flop's scan input, which nothing reads
outside shift. The ``rtl`` check compared the same 39,775 points as in the
record run, with the same 1,286 SRAM input points resting on random cycles,
and the gate simulation ran every bench run on the final netlist from random
and all-ones starts. ``make equiv`` does not pair registers one to one. It
compared 6,032 points (the outputs, the SRAM pins and some register inputs),
none of which a spare flop reaches with ``scan_en`` low, and found no
difference.

Sign-off timing
---------------

``signoff run signoff/perdido_mdec.toml --only slack,electrical,clocks``
passed slack (setup +0.201 ns, hold +0.040 ns at the fast corner) and failed
the other two, both at an SRAM of the report FIFO::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_report.u_fifo[1].u_macro/A_DOUT[39] 123.7 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 181.5 ps (at most 150), u_frame.work_engine[1]$_DFFE_PP_/CLK; 3 of 11389 pins over

Both come back in every mode, and the capacitance at every corner. ``u_report.u_fifo[1]`` spans x = 2,682 to
3,466 um and y = 779 to 843 um, with its pins on the south edge, and the
report queue and frame decoder have cells on both sides of it. In this run
the tree builder made a leaf (``clknet_leaf_34__1058_``) whose buffer sits
at y = 752 um, south of the SRAM, while three of its nine flops sit at
y = 869 um, north of it. The repair on routed wires buffered
``A_DOUT[39]``, ``[42]`` and ``[45]`` next to their loads north of the SRAM
(y = 866 um) rather than next to the pins, so each pin still drives the
wire around the SRAM, and the timing stage reported the same three pins at
0.10 to 0.11 pF against 0.06 and could not mend them (RSZ-9601). In the
release 1.1 layout the leaf of these flops had its buffer on the north
side, beside all but one of its nine flops, and the same three nets were
buffered south of the SRAM, on the pins' side, so both checks passed there.

Spare group 11 sits 29 um south of that SRAM and group 10 51 um north of
it. Three of their four flops joined leaves 35, 36 and 38 of the same group
clock as leaf 34, and leaf 35 (buffer north at y = 865 um, ``spare_11_8``
and two report queue flops south at y = 748 to 752 um) also spans the SRAM.
So the spare flops changed the clusters right beside the SRAM, and leaf 34
and the three repairs then fell on the wrong side. Neither the tree
builder's clustering nor the repair on routed wires looks at which side of
an SRAM a cell lies, so the release 1.1 layout passed on how these happened
to fall. The timing stage lists the three pins in ``eco_timing.rpt``, but
no stage or CI step fails on a capacitance or clock slew miss, so only
sign-off showed it.

Keeping each clock leaf and the first buffer of each SRAM output on one
side of the macro would need a change in the clock tree and routing stages,
and moving groups 10 and 11 away from the SRAM would only move the chance
elsewhere. Neither was tried here. The layout with spare flops does not
pass sign-off as it stands.

Results
-------

Before is the flow run of ``f5b9412`` that the release 1.1 record run
signed off. After is the run above. Both have the same RTL.

=====================================  ==============  ==============
Figure                                 before          after
=====================================  ==============  ==============
spare cells                            180             240
spare area                             1,851 um2       4,754 um2
scan flops                             11,324          11,364
chain lengths                          707 or 708      710 or 711
placed utilization                     63.04%          63.08%
scan stage, func setup (ideal clocks)  +0.019 ns       +0.012 ns
scan stage, shift setup                +1.645 ns       +1.394 ns
tree skew, slow and fast               0.101, 0.140    0.085, 0.118
global route overflow                  108 tracks      36 tracks
timing stage, setup, slow              +0.531 ns       +0.508 ns
timing stage, hold, fast               +0.075 ns       +0.074 ns
timing stage, shift setup, slow        +2.422 ns       +2.026 ns
router violations, antennas            0, 0            0, 0
hold cells                             467 (0.22%)     406 (0.20%)
sign-off setup, slow                   +0.092 ns       +0.201 ns
sign-off hold, fast                    +0.074 ns       +0.040 ns
sign-off clock slew, typical           118 ps          181 ps
sign-off capacitance misses            0               3 SRAM pins
=====================================  ==============  ==============

The before hold-cell count and sign-off figures are from the record run.
The other figures come from the stage logs.

Not run
-------

No whole sign-off ran on this layout. The power, drop, placement, routing,
antenna, DRC and LVS checks of sign-off were not run, nor its bench,
mutant and coverage checks, which read the RTL alone, and the RTL did not
change. The hand-off views were not built from this layout, so the
committed views and the layout picture are still those of ``f5b9412``, and
the ``rebuilt`` check was not run. ``make early``, the shift phase
separation, the shift and capture IR checks and the view check were not
run either.
