# Proofs of the mutants that no test kills

MUTANT_PROOF_DIR ?= build/mutant-proofs
MUTANT_PROOF_BUDGET ?= 1800

.PHONY: mutant-proofs

# Prove each mutant equal to the RTL from reset, with the open tools
mutant-proofs:
	MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) MUTANT_PROOF_BUDGET=$(MUTANT_PROOF_BUDGET) scripts/mutant_proofs.sh
