# MUTANT PROOFS
MUTANT_CASES = tests/cases/mutant_equivalence

.PHONY: mutant-proof

# The mutant that the sign-off's own proof leaves open must be proved equal, and a mutant that shows
# a cell before its words are written must fail the same proof.
mutant-proof:
	@status=0; \
	must_fail() { echo "== $$*"; if "$$@"; then echo "== passed, but must fail"; status=1; fi; }; \
	echo "== $(PYTHON) flow/checks/mutant_equivalence.py $(MUTANT_CASES)/write_pointer_zero.json"; \
	$(PYTHON) flow/checks/mutant_equivalence.py $(MUTANT_CASES)/write_pointer_zero.json || status=1; \
	must_fail $(PYTHON) flow/checks/mutant_equivalence.py $(MUTANT_CASES)/cell_visible.json; \
	exit $$status
