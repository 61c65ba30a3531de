# survivors of the sign-off mutant draw, proved equal to the rtl at the ports of their scope
MUTANT_PROOF_DIR ?= build/mutant_proofs

.PHONY: mutant_proofs
mutant_proofs:
	python3 scripts/mutant_proof.py --work $(MUTANT_PROOF_DIR)
