Proofs for the mutant survivors of release 1.2.1
================================================

The mutant check of the release 1.2.1 record run left four survivors in the
general draw and two in the control draw
(``signoff/perdido_mdec/mutants/mutants.csv`` of that run). No port sequence
shows any of them, so each now has a formal check instead of a test: the
mutated unit against the original, sequentially from a reset at power-up,
with the unit's outputs, as the rest of the design reads them, as the
compared points. Every check ends proved, and every check was also run on a
bad input and gave a counterexample there. The design and the bench are
unchanged.

======  ==============================================  ==================================  ======
Number  Mutant                                          Checks                              Result
======  ==============================================  ==================================  ======
0       ``u_engine[12].cls`` never reset                ``engine_cls_unreset``              proved
20      ``g_cluster[0].event7_q`` never reset           ``engine_event_fields``,            proved
                                                        ``bus_stage7_read``
28      ``u_bank[2]``: ``clr`` stuck at 0 in            ``bank_clear_term``,                proved
        ``port_free``                                   ``ctrl_clear_credit``
29      ``u_engine[37]``: ``edge_short`` stuck at 1     ``engine_edge_short_stuck``         proved
        in the logic of ``next_mid``
102     ``u_engine[38]``: bit 3 of ``gen + 4'd1``       ``engine_gen_bit3``,                proved
        inverted at a spawn                             ``bus_one_commit``,
                                                        ``frame_gen_relabel``
109     ``u_engine[30].merge_pending`` never reset      ``engine_merge_pending_unreset``    proved
======  ==============================================  ==================================  ======

How the checks are built
------------------------

Each mutant is a patch of its unit in ``tests/cases/mutants/`` (for example
``engine_cls_unreset.patch``). ``scripts/mutant_proof.sh NAME DIR``
copies the unit, applies the patch to a copy renamed ``*_mutant``, and runs
SymbiYosys on a miter that drives both copies from the same inputs and
asserts that the compared points agree in every cycle after the first clock
edge. ``make mutant-proofs`` runs the ten checks that must end proved, and
``make mutant-proofs-fail`` the ten runs on bad inputs, which must end with a
counterexample (both in ``tests/mutants.mk``).

The model is the same for every check:

- The first step has the reset low, and every register may power up in any
  state. Registers without a reset start equal in both copies, because the
  two designs power up alike. A lost reset therefore leaves its register at
  any value, also one that differs from the other copy.
- Clocks and the reset are free inputs (``multiclock on``), so any order of
  edges and an asynchronous reset at any time are covered. The clock gate
  cell is modelled as its latch and AND gate (``formal_cells.sv``).
- ``scan_en`` and ``test_mode`` are held low. In test mode the group clocks
  are the shift phases and the functional ports are not specified. Leaving
  test mode resets the core, which the checks cover.
- The SRAMs are cut at their pins. Both copies read the same free data, and
  the pins are compared where the array takes them: the enable, then the
  write enable and address of an access, then mask and masked data of a
  write. Equal pins keep equal contents, so the free data cover every
  content.

The equivalence tool of the flow was tried first on mutant 0. It reads a
synthesized candidate against its own reference of the RTL, refused the
mutated RTL as candidate, and compares the unit's own ports with inputs that
can at most be held constant. None of the six can be stated that way, since
each needs the outputs as the bus reads them, a rule on an input, or a
renamed value. The checks use ``abc pdr``, except the bank and the frame
decoder, which use k-induction (smtbmc with yices, depth 8 and 6) with
helper assertions that are proved with the rest.

The six mutants
---------------

**0, lost reset of** ``cls`` **(engine 12).** The engine bus reads ``gen``,
``cls``, ``px`` and ``py`` of an engine only through the commit gather
(``{4{commit_q[e]}} & cls[e]`` and the like, ``mdec_engine_bus.sv`` lines
441 to 444). The miter ``engine_miter.sv`` therefore compares those four
outputs masked by ``commit_q``, and every other output as it is. It also
builds ``merge_close`` as the bus does, from the engine's own ``close_q`` and
a register of the other engines' flags that the same reset clears. Proved.
A commit needs ``in_use``, which needs a spawn after the reset, and the
spawn loads ``cls``.

**109, lost reset of** ``merge_pending`` **(engine 30).** Same miter. The
stale value lives only until the first clock edge after the reset, and in
that cycle ``merge_close`` is low, because every ``close_q`` is reset.
Proved.

**29,** ``edge_short`` **stuck at 1 in the logic of** ``next_mid``
**(engine 37).** An edge that is neither long nor short then leaves ``mid``
toggled or kept instead of cleared. The same edge clears ``locked``, and
``mid`` is read only while ``locked`` is set, which only a long edge sets
again, with ``mid`` loaded with 1 in both copies. Proved with the same miter.

**102, generation count with bit 3 inverted (engine 38).** The mutated count
runs 0, 9, 2, 11, 4 and so on, which is the true count with bit 3 flipped
where bit 0 is set. Three checks carry this renaming to the ports:

- ``engine_gen_bit3``: the mutated engine's ``gen`` equals the original's
  renamed that way in every cycle, and every other output is equal.
- ``bus_one_commit``: at most one engine of the 48 commits in a cycle
  (``mdec_engine_bus`` at full size). So ``commit_gen`` is the renamed value
  when engine 38 commits and equal otherwise, and the manager registers it
  as ``bit_gen`` beside ``bit_engine``. ``bit_gen`` goes only to the frame
  decoder.
- ``frame_gen_relabel``: two frame decoders, the second fed renamed
  generations for engine 38, give the same ``bit_drop``, ``frame_valid`` and
  ``frame_record``, and the same SRAM pins up to the renamed field. The meta
  SRAM of the second copy returns the renamed generation when it reads word
  38 after either copy wrote it, and the data of the first copy otherwise.
  The decoder only compares a stored generation with a new one for
  equality, the renaming keeps 0 at 0, and the history clear writes word 38
  before the first read, which the helpers prove.

**20, lost reset of** ``event7_q`` **(cluster 0).** ``event7`` of cluster 0
feeds only the event fields of engines 0 to 7. Two checks:

- ``engine_event_fields``: an engine's outputs do not depend on
  ``event_class``, ``event_half``, ``event_x``, ``event_y`` and
  ``event_pol`` in a cycle without ``spawn_en`` or ``update_en``. Two
  original engines, the second with free event fields in such cycles.
- ``bus_stage7_read``: in the full bus of 48 engines, with every cluster on
  ``clk``, no engine of cluster 0 has ``spawn_en`` or ``update_en`` before
  the first hit at stage 6 of that cluster after the reset, which is the
  first load of ``event7_q``. A plan needs the manager's hit at stage 6, and
  a cluster win needs a match, which needs the hit at stage 5 of the cycle
  before.

After that first load both copies hold the same event, so the engines see a
stale event only in cycles in which the first check shows that it is not
read.

**28,** ``clr`` **stuck at 0 in** ``port_free`` **(bank 2).** Without the
term a sweep read can take the port in a clear cycle, and the clear write
becomes a read. The bank proof ``bank_clear_term`` assumes the rule that the
controller keeps: no ``clr`` in a cycle with a sweep credit or after one
since the reset. ``ctrl_clear_credit`` proves that rule on ``mdec_map_ctrl``
for every bank but 0 and 4, which also take the first credit of a forced
pass. The clear runs only from reset, and the credits of the normal rate
are gated by ``clearing``. The bank proof also assumes the issue rule (no
reads in two cycles in a row), which the bank's own assertion states and
every bench run checks. With both, the bank's outputs and SRAM pins are
equal. Without the clear rule the check fails, as it must
(``bank_clear_term_unruled`` below).

Bad inputs
----------

Each check was run once on a unit with an observable change, and each gave
a counterexample. The bus check of a single commit searched with a bound
(``abc bmc3``, 60 steps), because the inductive engine had not found the
15-step counterexample after 6 minutes.

=====================================  ===========================================  =============================
Run                                    Bad input                                    First failing point
=====================================  ===========================================  =============================
``engine_gen_unreset``                 ``gen`` never reset                          ``gen`` under ``commit_q``,
                                                                                    step 5
``engine_short_unlocked``              a short edge emits also when not locked      ``emit_q``, step 5
``engine_gen_bit2``                    bit 2 of ``gen + 1`` inverted, which is no   renamed ``gen``, step 3
                                       renaming of the count
``engine_event_fields_on_spawn``       event fields free in every cycle without a   ``emit_q``, step 5
                                       spawn, also at an update
``bank_read_term``                     ``rd`` left out of ``port_free``             sweep state, step 5
``bank_clear_term_unruled``            the bank mutant without the clear rule       write enable of the
                                                                                    last-transition SRAM, step 3
``ctrl_credit_in_clear``               ``~clearing`` left out of the normal-rate    the clear rule, step 11
                                       credit
``bus_stage7_read_early_spawn``        the manager plans a spawn on its stage-5     an enable before the first
                                       hit                                          load, step 5
``bus_one_commit_join_beside_match``   a planned join no longer waits for a cycle   two commits, step 15
                                       without a match
``frame_gen_low_bits``                 the decoder compares bits 2 to 0 of the      written meta word, step 133
                                       generations only
=====================================  ===========================================  =============================

A clock cycle takes at least two steps, so step 133 comes just after the
64 cycles of the history clear. An earlier run of the same check failed
first on ``frame_valid`` at step 135.

Results
-------

``make -j 6 mutant-proofs mutant-proofs-fail`` on these files took
355 s on a machine loaded by other work (302 s in the run before), all
twenty runs as expected. Times are SymbiYosys's own:

==================================  ==============  ==========  ========
Check                               Engine          Result      Time
==================================  ==============  ==========  ========
``engine_cls_unreset``              abc pdr         PASS        140 s
``engine_merge_pending_unreset``    abc pdr         PASS        200 s
``engine_edge_short_stuck``         abc pdr         PASS        145 s
``engine_gen_bit3``                 abc pdr         PASS        132 s
``engine_event_fields``             abc pdr         PASS        144 s
``bus_stage7_read``                 abc pdr         PASS        36 s
``bus_one_commit``                  abc pdr         PASS        30 s
``frame_gen_relabel``               k-induction, 6  PASS        5 s
``bank_clear_term``                 k-induction, 8  PASS        280 s
``ctrl_clear_credit``               abc pdr         PASS        under 1 s
==================================  ==============  ==========  ========

The ten runs on bad inputs took from under 1 s to 185 s
(``frame_gen_low_bits``). From the logs::

   bank_clear_term: summary: successful proof by k-induction.
   bank_clear_term: DONE (PASS, rc=0)
   bank_clear_term_unruled: failed assertion bank_miter._witness_.check_935 at bank_miter.sv:166.9-166.67 step 3
   frame_gen_low_bits: failed assertion frame_miter._witness_.check_1063 at frame_miter.sv:233.11-233.50 step 133

These runs were made on release 1.2.1's RTL of the units, which release 1.3
leaves as it was (its change is in the report queue alone). The sign-off's
own proofs of these six ended with no answer in the release 1.2.1 record run
(their logs are empty), so its report kept them as survivors, 26 of 30 and
18 of 20. The sign-off's count for release 1.3 is in the README.

The machine's equivalence checker was tried first. It takes a gate netlist
as the design under test and holds inputs only at constants, so none of the
six checks, each of which needs a masked output, a rule on an input or a
renamed value, could be put to it (``tools/README.rst``).

Not covered
-----------

- The engine checks rely on the bus reading ``gen``, ``cls``, ``px`` and
  ``py`` only through the commit gather. Mutants 20 and 102 also rest on
  several checks joined by wiring: ``event7`` of a cluster feeds only its
  own engines, and ``bit_gen`` goes only to the frame decoder. These facts
  are read from the RTL, not checked by a tool.
- The bank proof assumes the issue rule, which the checks here do not
  prove.
- Test mode is held off in every check.
