# FUNCTIONAL ECO 2, FORMAL PROOFS
# Every proof behind the top's mutant survivors, each with its bad case, on the patched copy. The response builder's
# two proofs run here too, since their harness gives ECO 1's builder its drop input.
.PHONY: check-proofs-eco2
check-proofs-eco2: eco2-rtl
	PROOF_RTL=$(ECO2)/rtl tests/proofs/run_all.sh $(ECO2)/checks/proofs
