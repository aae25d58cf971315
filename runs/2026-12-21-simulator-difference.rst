Workload cycles in the two simulators
=====================================

With seed 1 the sustained workload took 62,752 cycles in Verilator
(``scripts/run_bench.sh workload``) and 62,100 in the four-state simulator
(``make bench-sim``). Both passed, so the difference lay in how each ran the
testbench.

The ports of both runs were traced at every rising edge of ``clk`` and
compared. The first difference was at bench cycle 2,258, where
``evt_data`` was ``7f68ce34`` in Verilator and ``7f68ce33`` in the other;
the bench's ``now_us`` had split two cycles before. The random state was the
same in both up to that cycle, and both had drawn the same 97 numbers at cycle
2,226, when the 48 markers were added. Only the order in which they were
used differed. ``add_marker`` drew a marker's start offset and its ID inside
one argument list, and SystemVerilog leaves the order of a call's arguments
open: Verilator evaluated them right to left and the other simulator left to
right, so every marker got another start and ID. A four-line test showed the
same (``show(10 + draw(), draw())`` printed ``19 3`` in one and ``13 9`` in
the other).

The fix draws the ID and then the start in statements of their own, the
order Verilator already used, so the sign-off's workload figures and power
window stay as they were. A second fault of the same kind sat in
``run_banks``: Verilator 5.046 read a function called inside the arguments of
``new`` as zero, so every flickering cell there started at ``now_us``. That
draw also has its own statement now.

=========================  =================  =================  ==========
Run (seed 1)               Verilator before   four-state before  both after
=========================  =================  =================  ==========
workload, cycles           62,752             62,100             62,752
workload, window from ns   49,097.2           48,775.6           49,097.2
marker, words / cycles     12,284 / 34,918    12,572 / 35,230    12,284 / 34,918
spawn, words / cycles      1,886 / 7,329      1,910 / 7,353      1,886 / 7,329
config, words / cycles     8,179 / 31,112     8,197 / 31,138     8,179 / 31,112
banks, words / cycles      26,685 / 38,783    26,884 / 39,232    26,685 / 38,971
=========================  =================  =================  ==========

The port trace was not compared again after the fix; the agreement rests on
identical logs and FIGURE lines of the five runs. Only seed 1 was run, and
the runs backpressure, rst, trst, reuse, manchester and wrap were not part of
this comparison.
