# survivors of the derivative's mutant draw, proved on its copy at 40 bridges (outside CI)
DERIV_MUTANT_PROOFS = deriv_down_pipe_127 deriv_down_pipe_127_reset deriv_window_walk_246

# At 40 bridges the two pipeline proofs take 21 and 50 minutes on one core, past the script's
# 20-minute default, so each run gets two hours.
DERIV_PROOF_TIMEOUT = 7200

.PHONY: deriv_mutant_proofs

deriv_mutant_proofs: deriv_src
	python3 scripts/mutant_proof.py --work $(DERIV_DIR)/mutant_proofs --deriv-source $(DERIV_SRC) \
	  --timeout $(DERIV_PROOF_TIMEOUT) $(DERIV_MUTANT_PROOFS)
