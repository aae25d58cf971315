# Formal checks of the mutant survivors (tests/cases/mutants/)
# mutant-proofs must end proved; mutant-proofs-fail runs each check on a bad
# input, where it must find a counterexample.
MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_PROOF = bash scripts/mutant_proof.sh

MUTANT_PROOFS := engine_cls_unreset engine_merge_pending_unreset \
  engine_edge_short_stuck engine_event_fields bank_clear_term \
  ctrl_clear_credit bus_stage7_read bus_one_commit

MUTANT_PROOF_FAILS := engine_short_unlocked engine_event_fields_on_spawn \
  bank_read_term bank_clear_term_unruled ctrl_credit_in_clear \
  bus_stage7_read_early_spawn bus_one_commit_join_beside_match

MUTANT_PROOF_RUNS := $(addprefix mutant-proof-,$(MUTANT_PROOFS))
MUTANT_PROOF_FAIL_RUNS := $(addprefix mutant-proof-fail-,$(MUTANT_PROOF_FAILS))

.PHONY: mutant-proofs mutant-proofs-fail $(MUTANT_PROOF_RUNS) $(MUTANT_PROOF_FAIL_RUNS)

mutant-proofs: $(MUTANT_PROOF_RUNS)

mutant-proofs-fail: $(MUTANT_PROOF_FAIL_RUNS)

$(MUTANT_PROOF_RUNS): mutant-proof-%:
	$(MUTANT_PROOF) $* $(MUTANT_PROOF_DIR)

# A check that stops with an error or a time-out fails here too, because
# only a counterexample counts.
$(MUTANT_PROOF_FAIL_RUNS): mutant-proof-fail-%:
	! $(MUTANT_PROOF) $* $(MUTANT_PROOF_DIR)
	grep -q 'DONE (FAIL' $(MUTANT_PROOF_DIR)/$*/sby.log
