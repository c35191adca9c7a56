PYTHON ?= python3

.PHONY: model cases check-cases

model:
	$(PYTHON) selfcheck.py

cases:
	$(PYTHON) gen_cases.py

check-cases:
	$(PYTHON) gen_cases.py --check
