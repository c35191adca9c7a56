# STRICT ANTENNA CHECK
# The kit's antenna deck counts a protection diode for every layer of a net once any metal joins it,
# so a gate whose diode only a higher metal reaches passes it whatever its lower ratios are. The own
# check antenna_strict (flow/checks/antenna_strict.py) runs a copy of the deck, written at run time
# into the check's work folder, that counts a diode only from the layer that joins it, on revision
# A's and revision B's GDS (rules in flow/metal.mk and flow/revb.mk).
ANTENNA_THREADS ?= 4
ANTENNA_CASES_DIR = build/cases/antenna_strict_cases

# The check on the layouts of tests/cases/antenna_strict/make_gds.py, where short and early_diode
# must pass and long_metal1 and late_diode must fail, and on a deck in which the substitutions find
# nothing, where it must fail too. The kit's own deck is run beside it on late_diode, where it
# passes.
antenna-check-cases:
	@rm -rf $(ANTENNA_CASES_DIR) && mkdir -p $(ANTENNA_CASES_DIR); status=0; \
	run() { $(PYTHON) flow/checks/antenna_strict.py $(ANTENNA_CASES_DIR)/$$1.gds --top antenna_case \
	  --work $(ANTENNA_CASES_DIR)/$$1 --threads 2 $$2 > $(ANTENNA_CASES_DIR)/$$1$$3.txt; }; \
	for case in short long_metal1 late_diode early_diode; do \
	  $(PYTHON) tests/cases/antenna_strict/make_gds.py $$case $(ANTENNA_CASES_DIR)/$$case.gds || status=1; \
	done; \
	for case in short early_diode; do \
	  if run $$case; then echo "== $$case passes"; else echo "== $$case fails, but must pass"; status=1; fi; \
	  tail -1 $(ANTENNA_CASES_DIR)/$$case.txt; \
	done; \
	for case in long_metal1 late_diode; do \
	  if run $$case; then echo "== $$case passes, but must fail"; status=1; else echo "== $$case fails"; fi; \
	  grep '^FAIL' $(ANTENNA_CASES_DIR)/$$case.txt | head -2; \
	done; \
	echo '# a deck without antenna rules' > $(ANTENNA_CASES_DIR)/stub.drc; \
	if run short "--deck $(ANTENNA_CASES_DIR)/stub.drc" _stub; then echo "== stub deck passes, but must fail"; status=1; \
	  else echo "== stub deck fails"; fi; \
	tail -1 $(ANTENNA_CASES_DIR)/short_stub.txt; \
	klayout -b -r $(ANTENNA_KIT_DECK) -rd input=$(abspath $(ANTENNA_CASES_DIR))/late_diode.gds -rd topcell=antenna_case \
	  -rd report=$(abspath $(ANTENNA_CASES_DIR))/late_diode_kit.lyrdb -rd threads=2 > $(ANTENNA_CASES_DIR)/late_diode_kit.log 2>&1 \
	  || status=1; \
	echo "== late_diode, kit's deck: $$(grep -c '<item>' $(ANTENNA_CASES_DIR)/late_diode_kit.lyrdb) markers"; \
	exit $$status

ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: antenna-check-cases
