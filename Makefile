SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/kerrera_rdp.toml
SIGNOFF_JOBS ?= 8
UNIT_BENCHES = $(sort $(dir $(wildcard tests/unit/*/Makefile)))

.PHONY: all model model-check murphi cases check-cases unit bench mutants coverage early signoff ci

all: ci

# MODEL
model: model-check murphi

model-check:
	$(PYTHON) model/selfcheck.py

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

# The queue's flush protocol in Murphi; outside CI, about three minutes
murphi:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	mkdir -p build/model
	rumur --threads 4 --output build/model/queue_flush.c model/queue_flush.m
	cc -O2 -mcx16 -o build/model/queue_flush build/model/queue_flush.c -lpthread
	timeout 300 build/model/queue_flush

# UNIT BENCHES
unit:
	@for bench in $(UNIT_BENCHES); do \
	  echo "== $$bench"; \
	  $(MAKE) --no-print-directory -C $$bench run || exit 1; \
	done

# SIGN-OFF RUNS
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants,coverage --out build/signoff/mutants

early: build/flow/6_repair.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/6_repair.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci:
	tests/ci_steps.sh model-check check-cases unit bench mutants flow-check early

include flow/flow.mk
include flow/backend.mk
