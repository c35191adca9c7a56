SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/kerrera_rdp.toml
# Set here as well as in flow/flow.mk, because targets below name it before that file is included.
FLOW_DIR ?= build/flow
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from a closing run: make signoff SIGNOFF_RECORD=--record. A release
# run compares its figures with that record and cannot write it, so it runs after the recorded runs.
SIGNOFF_RECORD ?=
UNIT_BENCHES = $(sort $(dir $(wildcard tests/unit/*/Makefile)))

.PHONY: all model model-check murphi cases check-cases unit bench mutants coverage early power-sources ci \
  signoff signoff-a signoff-b release signoff-a-run signoff-a-checks release-a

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

early: build/flow/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/5_place.odb --out build/signoff/early

# SIGN-OFF
# Both revisions are rebuilt to their GDS, revision A by the flow and revision B by the ECO on revision
# A's finished database. Each is judged by its sign-off run, the flow's own checks and the release run,
# each with its own output folder. With make -k every part runs to its end before the target fails.
# Under make -j, revision A's runs go beside revision B's ECO, which starts once revision A is finished.
# It takes hours and stays out of CI. The feed points in signoff/kerrera_rdp.power.toml follow the routed grid, so they
# are written again and must match the committed file.
SIGNOFF_A = signoff-a-run signoff-a-checks
SIGNOFF_B = signoff-b-run signoff-b-checks
SIGNOFF_RELEASE = release-a release-b

# These are plain prerequisites in one make, not sub-makes: two makes in one build folder can both
# rewrite a stage's stamp when they check its inputs at the same time, and the stage then runs again
# (seen this way with two sub-makes). Give -k to go on past a failing check.
signoff: $(SIGNOFF_A) $(SIGNOFF_B) $(SIGNOFF_RELEASE)

# A release run compares its figures with runs/signoff.csv. When the sign-off runs record
# (SIGNOFF_RECORD=--record), each release run waits for its revision's recorded run, since under
# make -j the release runs of commit 4388a98 started beside the recording runs and compared the new
# layouts with the record of the old ones.
ifneq ($(SIGNOFF_RECORD),)
release-a: signoff-a-run
release-b: signoff-b-run
endif

signoff-a: $(SIGNOFF_A)

signoff-b: $(SIGNOFF_B)

release: $(SIGNOFF_RELEASE)

# Revision A is the base in FLOW_DIR with change CR-1 made in metal in METAL_DIR. The base's own checks
# and revision A's both belong to its sign-off.
signoff-a-run: metal-gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D base=$(FLOW_DIR) -D flow=$(METAL_DIR) $(SIGNOFF_RECORD) --out build/signoff/full

signoff-a-checks: flow-backend-checks metal-checks $(FLOW_DIR)/checks/power_sources.txt

release-a: metal-gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D base=$(FLOW_DIR) -D flow=$(METAL_DIR) --release --out build/signoff/release

$(FLOW_DIR)/checks/power_sources.txt: $(FLOW_DIR)/12_final.odb flow/scripts/power_sources.py signoff/kerrera_rdp.power.toml
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/power_sources.py $(FLOW_DIR)/final.odb $(FLOW_DIR)/power.toml
	cmp $(FLOW_DIR)/power.toml signoff/kerrera_rdp.power.toml || { echo "power sources changed: commit $(FLOW_DIR)/power.toml"; exit 1; }
	@echo "PASS feed points as signoff/kerrera_rdp.power.toml" > $@

power-sources: flow-finish
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/power_sources.py $(FLOW_DIR)/final.odb signoff/kerrera_rdp.power.toml

# CONTINUOUS INTEGRATION
# The flow to global placement runs beside the benches, each in about half of the 20 minutes.
ci:
	@mkdir -p build
	tests/ci_steps.sh flow-check early > build/ci_flow.log 2>&1 & flow=$$!; \
	  tests/ci_steps.sh model-check check-cases unit bench mutants mutant-proof; status=$$?; \
	  wait $$flow || status=1; echo "== flow branch"; cat build/ci_flow.log; exit $$status

include flow/flow.mk
include flow/backend.mk
include flow/metal.mk
include flow/revb.mk
include flow/views.mk
include flow/mutant.mk
include flow/antenna.mk

# INTEGRATION FIGURES
# The outline, pins, supply straps and back-channel wire that the integration notes give, measured on
# each revision's finished database, revision A's being the metal ECO's. It runs in seconds and
# always runs again. It follows the includes, which define METAL_DIR and REVB_DIR.
.PHONY: integration-figures
integration-figures: $(METAL_DIR)/final.odb $(REVB_DIR)/12_final.odb
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/integration_figures.py $(METAL_DIR)/12_final.odb $(METAL_DIR)/integration_figures.txt
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/integration_figures.py $(REVB_DIR)/12_final.odb $(REVB_DIR)/integration_figures.txt
