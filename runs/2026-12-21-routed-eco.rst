ECO on the routed design
========================

The first sign-off left four layout misses: setup at the slow corner
(-0.150 ns on one engine-band endpoint), two pins over the slew limit, three
report FIFO SRAM outputs over their 64 fF load limit, and 68 ports with no
port buffer. They are fixed in a scripted stage on the routed database
(``flow/eco.tcl``), which the full flow runs after routing.

Cause
-----

The sign-off command extracts the slow corner with its maximum RC, about 11%
above the flow's nominal rules. On the long broadcast wires of the engine
band that cost about 0.25 ns (the flow read +0.09 ns where sign-off read
-0.150 ns). The same margin put the report FIFO's long read-data nets over
the SRAM's 64 fF. The flow read all of these as met, so no repair acted.

Port buffers put in at placement were merged away again by the repairs of
the later stages, and with them in place the routed setup had dropped to
-0.47 ns, so that attempt was not kept.

Fix
---

The ECO stage, in order:

- ``buffer_ports`` on every input and output, the buffers marked do-not-touch
  so that no later repair removes them.
- ``repair_design`` with 15% of each slew and load limit in hand. Only new and
  resized cells are placed again, and only their nets are routed again
  (incremental global route, then detailed route).
- ``repair_routed_timing`` on extracted wires, aiming at +0.3 ns of setup.
- Fill, checks, and the tap pin snap of the first sign-off.

Stage log (build/flow/eco.log)::

  eco: routed layout_slow setup wns 0.089 tns 0.000, hold wns 0.242 tns 0.000
  eco: 122 port buffers, 9 cells added or resized for limits, 262 nets routed again
  eco: repaired layout_slow setup wns 0.369 tns 0.000, hold wns 0.242 tns 0.000
  eco: 0 router violations, 0 antenna violations
  eco: extracted layout_fast setup wns 2.656 tns 0.000, hold wns 0.073 tns 0.000

Result
------

``signoff run --only slack,electrical,routing`` on the ECO's DEF, flow at
commit ``be42675``:

==================================  ================  ==================
Item                                Before (first)    After ECO
==================================  ================  ==================
Setup, func, slow                   -0.150 ns         +0.081 ns
Setup, capture, slow                -0.150 ns         +0.081 ns
Setup, shift, slow                  +0.671 ns         +1.211 ns
Hold, every mode, fast              +0.065 ns         +0.073 ns
Pins over slew                      2                 0
Pins over load (SRAM A_DOUT)        2                 0
Ports with no buffer                68                0
Router violations                   0                 0
Design area (cells and macros)      4.2485 mm2        4.2507 mm2
==================================  ================  ==================

The extra cells cost 2,200 um2. The whole sign-off run on this layout is
recorded in ``runs/signoff.csv``, and its verdict in the README.
