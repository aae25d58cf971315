Perdido-MDEC design review
==========================

Before design work started, the plan was reviewed against the requirements by
reviewers who had no part in it. R1 to R13 are the faults they showed in the
first plan, each with a failing case. S1 to S6 come from a second reading of
the revised plan, S7 from a reading of the first interface
specification, and S3a from working the first design of the map sweep
through the latency bounds. F1 to F8 come from a review of release 1.0, and
their fixes are release 1.1. G1 to G6 come from a review of release 1.1, and
their fixes are release 1.2, with release 1.2.1 for the rest of G2 and the
grid of G6. H1 and H2 come from a review of release 1.2.1, and their fixes
are release 1.3. Every fix is carried in ``plan.rst`` and
``interface.rst`` unless its row says otherwise.

The last column names the test or run that must show the fix. It records no
result, and results go to ``runs/``. Bench names are the ``+test=NAME`` values
of the top-level testbench. The unit
benches are in ``tb/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Banks 0, 1, 2 repeating, never two in a row in one bank. Event 0's
       write of bank 0 at edge 4 met event 3's read of it, so every third
       event waited (75%, about 89% with random banks).
     - serious
     - A read always takes the port, and a displaced write waits one cycle in
       the bank's write register, which forwarding covers. Writes go out at
       edge 3.
     - ``workload`` (``event_rate_pct``), ``banks``,
       ``mdec_map_bank_tb.sv``, latency assertions in ``perdido_mdec.sv``
   * - R2
     - Events k - 1 and k of one marker, one cycle apart, both win engine 5.
       The update of k was prepared before k - 1 was written and overwrote
       it, so the slicer saw one transition twice and CRC-8 failed.
     - serious
     - The update is computed at edge 8 from the engine's live registers, so
       k starts from the state after k - 1 (see S1).
     - ``marker``, ``mdec_engines_tb.sv``
   * - R3
     - A new marker's first three events come back to back and all three
       spawn. A merge frees an engine while events that matched it are in
       flight, and their writes revive it or land in a new spawn.
     - minor
     - An unmatched event joins a matching spawn of the two previous issue
       cycles. An event whose winner was freed or respawned after its match
       test is dropped, and a freed engine takes a spawn only after three
       cycles free.
     - ``spawn``, ``mdec_engines_tb.sv``
   * - R4
     - Gated 5 ns pulses per group put group 0's falling edge 5 ns before
       group 1's rising edge, under the 8 ns separation.
     - serious
     - Four 25 MHz phases of 50% duty from a divider on ``clk``, one mux per
       group. Every edge of adjacent groups is 10 ns apart, which leaves 2 ns
       for the trees.
     - shift-mode timing at slow and fast, ``scripts/shift_separation.tcl``
       (9.27 ns slow, 9.65 ns fast)
   * - R5
     - ``scan_en`` drives the phase logic and every scan-enable pin but is
       held by case analysis in every mode. A late edge could start the
       groups on different cycles or give one an extra edge, and nothing
       times it.
     - serious
     - The divider is cleared while shift is off, ``scan_en`` changes only
       with ``clk`` stopped low, and it is timed in capture to every
       scan-enable and test-enable pin.
     - capture-mode timing, shift simulation of the final netlist (not
       built yet)
   * - R6
     - Random events at one per clock make no cell blink at a stable period,
       so no engine tracks and the gated engines (about 70% of the cells)
       draw nothing. IR drop would be signed off far below the peak.
     - serious
     - The workload places ``N_ENGINES`` blinking emitters, each tracked
       through the whole window, and prints ``engines_tracking``, which must
       equal ``N_ENGINES``.
     - ``workload`` (``engines_tracking``), sign-off power and IR over the
       workload window
   * - R7
     - After reset all 16 map SRAMs write every cycle for 512 cycles, about
       135 mW of clock-pin power alone (16 x 66.3 pJ x 127.5 MHz) against
       31 mW for the workload's two reads and two writes, in the rows
       farthest from the taps. Both figures are estimates from the slow SRAM
       Liberty.
     - serious
     - The clear writes two banks of both maps at a time (2,048 cycles), the
       workload's rate of SRAM accesses.
     - ``rst`` (length of the clear) and ``make clear-power``, which judges
       total power and each rail's worst drop over the clear's window and over
       the map rewrite's window after a jump against the workload's. In the
       record run at ``23d75d6`` the clear drew 112.0 mW and dropped
       ``VSS`` by 0.95%, the rewrite 93.0 mW and 0.87%, against 127.8 mW and
       0.99% for the workload, so the workload is the peak that the grid is
       signed off at. The SRAMs draw more over the clear (52.3 mW) than over
       the workload window (48.3 mW), and the static drop, which the IR runs
       solve per window, prices where that current flows.
   * - R8
     - The locked estimate of 200,000 cells lets the size check pass up to
       1.5 x 200,000 = 300,000 cells, three times the planned 100,000.
     - serious
     - None. The count is an estimate, and synthesis settings alone move it
       by half. ``N_ENGINES`` sets the size to the count nearest 100,000, and
       the reach of about 150,000 cells in one level bounds it in practice.
     - first synthesis record in ``runs/`` (count per unit, chosen
       ``N_ENGINES``)
   * - R9
     - Row C was drawn with six slots for eight macros, so each 64x64 pair
       had to stack inside 191 um, the lower macro's pins facing the upper
       one across 63 um.
     - minor
     - Each 64x64 pair faces itself across a 60 um channel, one in row C
       (MX) and its partner (R0) above it in the band.
     - ``scripts/check_floorplan.tcl`` (orientation and pin side of each
       macro), global-route congestion in ``runs/``
   * - R10
     - Both rails' north joins on TopMetal1 would cross each other's straps
       on the same layer.
     - minor
     - The ``VSS`` join runs on Metal5 under the ``VDD`` join, 29.5 um tall
       (the kit asks for slits above 30 um), with a Metal4 strip under it.
     - sign-off grid and routing checks, ``scripts/shift_ir.tcl``, sign-off IR,
       ``make drc-extra`` and ``drc-extra-grid`` (the kit's extra rules)
   * - R11
     - ``test_trst_n`` alone ends test mode while ``rst_n`` stays high, so
       the core leaves scan with pattern data in its state and unwritten
       maps.
     - minor
     - The reset synchronizer is held in reset while ``test_mode`` is 1, so
       leaving test mode resets the core and reruns the clear.
     - ``trst``
   * - R12
     - The drop counters had no read path, so synthesis would remove them and
       the interface could not specify them.
     - minor
     - A configuration read returns the register as a status record on the
       report stream.
     - ``config``
   * - R13
     - The SRAM read budget used 6.45 ns. The slowest arc in the slow
       Liberty is 6.73 ns, and with the derate and the scan flop's setup only
       0.21 ns is left before the early SRAM clock.
     - minor
     - Budget recomputed in ``plan.rst`` (SRAM read). The early SRAM clock
       raises the margin to about 1.2 ns, an estimate on the SRAM Liberty.
     - slow-corner timing after placement, ``runs/``
   * - S1
     - An event that joins an engine spawned or merged just before it could be
       computed from stale state and overwrite the spawn.
     - serious
     - The winner's update is computed in the commit cycle from the engine's
       live registers, so it starts from whatever was written last, spawn and
       merge included. Gating idle engines does not matter, since nothing is
       prepared ahead.
     - ``spawn``, ``marker``, ``mdec_engines_tb.sv``
   * - S2
     - A reused engine keeps the old marker's bit history and can report the
       old ID with the new centroid.
     - serious
     - A spawn marks its engine in the frame decoder, and the next bit of
       that engine to enter the bit queue restarts the count at 1, however
       many spawns came between. A frame needs 48 bits since the spawn.
     - ``reuse``, ``generation``, ``mdec_frame_decode_tb.sv``
   * - S3
     - The 15-bit map time wraps every 32,768 us, so a lamp that changes every
       33,768 us looks like a 1,000 us emitter.
     - serious
     - Fixed. Intervals are specified over full-width time
       (``interface.rst``, Maps). A sweep on free bank cycles moves the stored
       time of every entry older than 16,383 us to 8,192 us before the stream
       time, one word of each bank every 8 cycles. ``evt_ready`` falls while
       the next event would run 12,288 us or more past the start of the last
       completed pass, so no entry ages past 32,768 us between two visits. An
       event 4,096 us or more after the one before it, or earlier, finds every
       entry out of range anyway: it is issued with the map update forced out
       of range, and ``evt_ready`` stays low while a forced pass rewrites every
       other entry. The reference model keeps full-width times.
     - ``wrap`` (1, 2 and 3 multiples of 32,768 us, steady traffic and
       silences, a step back in time), ``workload``, unit bench
       ``mdec_map_bank_tb.sv``
   * - S3a
     - Review of the sweep: a word that needs a hold has already been
       accepted when the block sees it, because ``evt_ready`` is a register.
       Holding it there for the forced pass (2,066 cycles) breaks the bounds
       of 6 cycles to the map write-back and 10 to the track update.
     - serious
     - No accepted event waits. The jump event is issued at once with its
       entry taken as out of range, which is its exact result, and the hold
       only stops the words after it. The pass rule looks at the next event's
       time one cycle ahead with 4,096 us in hand (12,288 against 16,384 us).
     - latency assertions in ``perdido_mdec.sv``, unit bench
       ``mdec_top_smoke_tb.sv`` (exact hold lengths), ``wrap``
   * - S4
     - Manchester data has intervals of one and of two half-bits, which a
       plain stability rule rejects.
     - serious
     - The period map keeps the half-bit interval and counts both as stable
       (``interface.rst``, Maps).
     - ``manchester``, ``workload``
   * - S5
     - A register read is lost when the report queue is full.
     - minor
     - The status record waits in a pending register and enters the queue
       ahead of marker reports. One read can be outstanding, and a second is
       counted in ``read_drops``.
     - ``config``
   * - S6
     - The scan ports run on divided phases, and no phase is visible at the
       boundary.
     - minor
     - Outputs ``scan_phase[3:0]`` show the four phases. They are low outside
       shift and timed on ``clk`` in shift.
     - the shift simulation of the routed netlist (``make scan-flush-final``,
       checks ``scan_phase`` before every edge), shift-mode timing
   * - S7
     - With a two-entry input buffer that refuses words only when full, a
       configuration drain of 11 cycles or a run of same-bank events holds
       an accepted event longer than the 6 and 10 cycle latency bounds allow.
     - serious
     - One input register. ``evt_ready`` is high only while it is empty or
       its word issues in that cycle, so no accepted event waits behind
       another.
     - ``banks``, ``config`` (``evt_ready`` against the model every cycle),
       the latency assertions in ``perdido_mdec.sv``
   * - F1
     - An engine tracks a marker, the stream falls silent for 34,768 us and
       the marker reappears at the same place. The 15-bit age reads
       2,000 us, under the retire time, so the marker joins the old engine
       and inherits its frame in progress. At a retire time near 32,767 us
       no silence is needed, since the 15-bit age wraps before it passes the
       retire time.
     - serious
     - Fixed in release 1.1. An engine expires when its full-width age
       exceeds the retire time or the event steps back (``interface.rst``,
       Retire). The engines keep 16 time bits, and an event 32,768 us or
       more after the one before it, or earlier, retires every engine. The
       RTL change was a patch on the frozen sources in release 1.1 and is
       part of ``rtl/`` from release 1.2. A functional ECO on the routed
       release 1.0 was built and proved equal to the revised RTL, but did
       not keep its timing, so release 1.1 is laid out anew
       (``runs/2026-12-22-retire-eco.rst``).
     - ``retire`` (silences of one to three multiples of 32,768 us on both
       sides of the retire time at 8,000 and 32,767 us, a silence under the
       retire time, steps back, a join of an engine the event retires), unit
       bench ``mdec_engines_tb.sv``, ``workload``, and the equivalence check
       of the routed netlist with the RTL (``make equiv``)
   * - F2
     - The map bank carries no mutant: the flattened model of its lane mask,
       a part-select at a variable base, reads wrongly in the simulator the
       sign-off command uses, so the bank was kept out of the draw.
     - minor
     - The mask is a case on the lane in release 1.1, proved equal to the
       old one, and the bank takes part in the draw. Two of its three
       survivors got tests, and the third is argued
       (``runs/2026-12-22-bank-mutants.rst``). With the bank in, the draw
       meets its bar since the busy-bank phase of run ``wrap``
       (``runs/2026-12-22-busy-bank-test.rst``).
     - ``wrap``, ``banks``; mutant draw of the release 1.1 sign-off run
   * - F3
     - The group 2 clock-mux mutant survives, because no mutated netlist
       was run. The sweep credit stuck at 1 survives, because no test
       requires the pass-rule hold.
     - minor
     - A copy of the routed netlist with that mux's phase input stuck at 1
       must fail the shift simulation on chains 8 to 11 alone. Run ``trst``
       now requires the report port's registers, which the RTL puts in
       group 2, to change in a shift, which catches the drawn mutant in the
       mutant check (``runs/2026-12-22-shift-clock-test.rst``). The model
       requires the pass-rule hold, which fails with the credit stuck at 1 in
       every bank. The drawn mutant sticks bank 1 alone, and run ``wrap``
       catches it with a pass that events to bank 1 draw out, after which
       the pass rule must still hold an event
       (``runs/2026-12-22-busy-bank-test.rst``).
     - ``make scan-flush-group-mux``; ``trst`` (shift with a record
       waiting); ``wrap`` (pass rule within one pass, and after a busy
       bank)
   * - F4
     - The hand-over's shift simulation of the final netlist, and the unit
       tests, ran in a two-state simulator from a random start.
     - minor
     - Both run in the four-state simulator, the shift simulation from X,
       and the shift IR check reads its activity (``tools/README.rst``).
     - ``make scan-flush-final``, ``scan-flush-final-fails``, ``make unit``
   * - F5
     - Capture power was not analysed. In capture every group takes ``clk``
       at once, so the stagger does nothing for it.
     - minor
     - Capture power and each rail's drop at 50% toggle on both pulses at
       127.5 MHz, with the sign-off's taps (``integration.rst``, Power).
     - ``make capture-ir``, ``capture-ir-fails``
   * - F6
     - The integration notes gave 680 or 681 flops a chain, where the
       record run had 702 to 703, and several figures named no run.
     - minor
     - Every figure of the notes names the run or the configuration that
       gave it.
     - ``integration.rst``
   * - F7
     - Run records spoke of "we traced" and "we ran".
     - minor
     - They record what was run and what it showed.
     - ``runs/``
   * - F8
     - The README gave about 70 minutes for ``make signoff`` on 8 threads,
       against 59 measured from a clean checkout with nothing beside it.
     - minor
     - The README gives the measured time of the release 1.1 run and what
       ran beside it.
     - ``README.rst``
   * - G1
     - Release 1.1's worst setup path, from map bank 7 to the classifier,
       read +0.557 ns in the timing stage and +0.220 ns at sign-off. Over
       the 100 worst setup endpoints the flow was 0.051 to 0.704 ns more
       optimistic than sign-off, more than the stage's 0.5 ns margin, so a
       path that the flow had closed could still fail sign-off. The flow
       extracted every via at a tenth of the kit's resistance and timed both
       corners without sign-off's capacitance scale.
     - serious
     - The flow sets the kit's via resistance before each extraction and
       reads each extraction with 1.12 times the capacitance at slow and
       0.88 times at fast, as sign-off does. It now reads the same 100
       endpoints 0.063 to 0.205 ns below sign-off (mean -0.118 ns), and the
       timing stage keeps 0.05 ns of setup in hand instead of 0.5 ns
       (``runs/2026-12-23-extraction-correlation.rst``). Shift and capture
       were not compared.
     - ``make compare-extraction``, sign-off slack check
   * - G2
     - Release 1.1's route stage started from a global route overflow of 108
       tracks in 90 gcells, all on Metal2 and most in the spine between the
       two small SRAM pairs, the only way north below Metal5 there. The
       placer had put 3,500 cells of engines 40 to 47 below the band, in the
       pockets under the lower small SRAMs and in the spine. Detailed routing
       closed, but with no room to spare.
     - minor
     - Keep-outs over the pockets, over the spine up to the partner SRAMs'
       halo and in the 12 narrow gaps between SRAMs of a row, the clock root
       cells placed at the ``clk`` pin before repair, and a placement
       density of 0.65 (``plan.rst``, Placement). With them no engine cell
       stood below the band, and release 1.2's route stage reported 10
       tracks in 10 gcells. Each of those 10 edges lay under a TopMetal1
       strap, whose full-width via stacks blocked every vertical Metal2 and
       Metal4 track under it at every rail of its net. In release 1.2.1 the
       stacks keep to 8 columns of cuts and the straps are 5 um wide at
       37.8 um a pair (``plan.rst``, Power grid), the global route has no
       overflow, and the route stage stops if a global route leaves any
       (``runs/2026-12-23-global-route.rst``). The repairs after detailed
       routing still report a few single edges in their own incremental
       routes, and their detailed routes end clean.
     - ``make route`` (stops on overflow), ``make global-overflow-fails``,
       sign-off routing check, ``runs/2026-12-23-placement.rst``,
       ``runs/2026-12-23-global-route.rst``
   * - G3
     - A metal fix that needs a register, such as a delayed enable, had no
       flop to use. The 20 spare groups held gates only, and a flop added
       outside the chains would leave a register that scan cannot reach.
     - minor
     - Each group also holds two scan flops (``sg13g2_sdfrbp_1``) with D and
       ``RESET_B`` tied, on the clock and scan enable of the nearest flop,
       stitched into the chains like any other flop
       (``runs/2026-12-23-spare-flops.rst``). On the first layout with them
       the tree builder and the routed repair put one clock leaf and three
       read data buffers on the far side of ``u_report.u_fifo[1]``, and
       sign-off's electrical and clocks checks failed there. The release 1.2
       layout passes both, but no stage keeps these cells on the pins' side
       of an SRAM, so a later layout can show the same fault.
     - ``make check-scan-final``, ``make scan-flush-final``, ``make equiv``,
       sign-off electrical and clocks checks
   * - G4
     - Two writes of the same layout gave different GDS files, because the
       stream carried the date it was written, and the committed views held
       only the LEF and Liberty models. Nothing showed that the final GDS and
       the routed netlist handed over were the ones that sign-off had passed.
     - minor
     - The GDS is written without dates, so a rebuild from the same layout
       gives the same bytes. ``make views`` writes the SHA-256 of the final
       GDS and of the routed netlist, ``make views-commit`` keeps it in
       ``views/perdido_mdec.sha256``, and sign-off compares the rebuilt
       file with the committed one.
     - sign-off ``rebuilt`` check, ``make views``
   * - G5
     - Every event fans out to 48 engines along the band. Placing each
       cluster of eight engines in a slot of its own was expected to shorten
       the broadcast and event operand wires (191,454 um and 310,916 um in
       release 1.1).
     - minor
     - None. Six fenced regions in three layouts, one placement cluster per
       eight engines and engines seeded in their cluster's slot were tried.
       Every trial made the wires longer and the slack worse: broadcast
       210,662 to 269,267 um, operand 316,930 to 851,376 um, placement WNS
       -0.225 to -5.879 ns against +0.015 ns, and the placed global route
       168 to 663,663 tracks over against 62. The placer already packs the
       clusters close to the middle of the band, so fixed slots only move
       them apart. The cluster placement was not kept.
     - ``scripts/engine_band.tcl`` on each placed DEF,
       ``runs/2026-12-23-placement.rst``
   * - G6
     - In release 1.1 the workload's worst ``VSS`` drop, 1.11%, sat at a
       clock buffer (``clkbuf_4_0_0__1060_``, 869, 404 um) in the column
       between the first two SRAMs of the west half. The regular straps
       missed the 27 um of rows there, and pdngen filled in a 2.5 um strap
       that ended at the bank channel and the band. One tree buffer moved
       into that column had raised the drop from 0.88%. Capture at 50%
       toggle held 2% only up to 132.5 MHz.
     - serious
     - Every macro column gets a 6 um TopMetal1 strap of each rail that no
       regular strap reaches, from the south edge to the north join, and the
       floorplan fails when pdngen leaves one out
       (``runs/2026-12-23-supply-grid.rst``). On the release 1.2 layout the
       workload's worst drop is 0.31% on ``VDD`` and 0.39% on ``VSS``, in
       no column, and capture holds 2% up to 160.5 MHz. Release 1.2.1
       halves the strap pitch and width, after narrower via stacks alone
       let a cluster of buffers between two ``VDD`` straps take capture
       to 2.07% at 140 MHz; it holds capture to 2% up to 179.5 MHz
       (``integration.rst``, Power; ``runs/2026-12-23-global-route.rst``).
       Those figures use the kit's cell view, which cut a rail of the
       release 1.4 layout in the solver's model. The checks now give the
       solver each supply pin as its rail, and release 1.4 held capture to
       2% up to 142.5 MHz (``runs/2026-12-24-capture-ir-model.rst``).
       Release 1.5's north join, with a Metal4 strip under it, holds it up
       to 162 MHz (``runs/2026-12-25-north-join.rst``).
     - ``make capture-ir``, ``capture-ir-fails``, ``supply-rails-fails``,
       sign-off IR check, ``make floorplan`` (missing column strap)
   * - H1
     - The mutant check caught 26 of 30 in the release 1.2.1 record run,
       the bar itself, and 27 in the release run, because its proof of
       engine 12's class without reset ended with an empty log in one run
       and not the other. Four survivors of the general draw and two of
       the control draw were argued in the records, with no test or proof.
     - moderate
     - Each of the six has a sequential proof that the mutated unit cannot
       be told from the original at the points the rest of the design
       reads, from a free power-up state, in SymbiYosys
       (``runs/2026-12-23-mutant-survivors.rst``). Every proof ends proved,
       and each check finds a counterexample on a bad input. Three facts
       that join the proofs are read from the RTL, the bank proof assumes
       the issue rule that the bench asserts, and test mode is held off.
       Release 1.4 has no engine generation, so the proof of the generation's
       survivor is gone. The
       release 1.4 record run counted 28 of 30 and 18 of 20. Its survivors
       20, 29 and 108 have proofs (``bus_stage7_read``,
       ``engine_edge_short_stuck``, ``engine_merge_pending_unreset``). The
       ``takes`` run now catches 90, and the release run at ``f48a031``
       counted 28 of 30 and 19 of 20
       (``runs/2026-12-24-report-queue-survivor.rst``).
     - ``make mutant-proofs``, ``mutant-proofs-fail`` (CI)
   * - H2
     - Spare flops take the clock leaf of their nearest register, and since
       release 1.2 most registers sit behind clock gates. A fix that hangs
       a function on a spare flop behind a gate would lose every cycle in
       which that gate is off, and nothing listed which clock each spare
       flop is on.
     - moderate
     - The spare step only takes clocks from registers straight on a group
       clock, so all 40 spare flops were checked on the routed netlist of
       release 1.4: each is on a free tree of a group clock (0 to 3). The
       integration notes list each flop's clock net and source.
     - ``make spare-clocks`` (``scripts/spare_clocks.py`` on the routed
       netlist), ``doc/integration.rst``, Spare cells
