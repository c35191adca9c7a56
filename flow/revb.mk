# REVISION B
# The grade-1 stepping is an ECO on revision A's finished layout in REVA_DIR, the base with change
# CR-1 made in metal. When that is the metal ECO's own folder, make builds revision A first; a folder
# elsewhere is read as it is and never rebuilt.
include eco/settings.mk

REVA_DIR ?= $(METAL_DIR)
REVA_ODB = $(REVA_DIR)/final.odb
REVB_DIR ?= build/revb
REVB_SDC = $(REVB_SDC_FUNC) $(REVB_SDC_SHIFT)
REVB_SCRIPTS = $(BACKEND_SCRIPTS) flow/scripts/eco_edit.tcl
REVB_CONFIG = signoff/kerrera_rdp_eco.toml
REVB_SIGNOFF_VARS = -D reva=$(REVA_DIR) -D revb=$(REVB_DIR)

ifeq ($(abspath $(REVA_DIR)),$(abspath $(METAL_DIR)))
REVA_BUILD = $(METAL_DIR)/final.gds
endif

export REVB_CHANGE_LIMIT REVB_DIODE_RESERVE REVB_NEIGHBOUR_MOVE REVB_SLEW_BUFFER REVB_SLEW_TARGET REVB_SLEW_HOLD_ROOM REVB_HOLD_MARGIN REVB_HOLD_CELL REVB_HOLD_SETUP_ROOM REVB_SETUP_MARGIN REVB_THREADS REVB_ANTENNA_ROUNDS

# Runs flow/scripts/$(2).tcl in REVB_DIR with the functional SDC of revision B, its log as $(1).
define revb_openroad
	@mkdir -p $(REVB_DIR)/logs
	FLOW_DIR=$(REVB_DIR) CONSTRAINTS_SDC=$(REVB_SDC_FUNC) $(3) /usr/bin/time -f '%e' -o $(REVB_DIR)/logs/$(1).time \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2).tcl \
	  > $(REVB_DIR)/logs/$(1).log 2>&1 || { tail -20 $(REVB_DIR)/logs/$(1).log; exit 1; }
endef

define revb_reports
	$(call revb_openroad,$(1)_func,revb_report,REVB_REPORT=$(1) REVB_MODE=func)
	$(call revb_openroad,$(1)_shift,revb_report,REVB_REPORT=$(1) REVB_MODE=shift CONSTRAINTS_SDC=$(REVB_SDC_SHIFT))
	@cat $(REVB_DIR)/$(1)_func.txt $(REVB_DIR)/$(1)_shift.txt
endef

define revb_cells
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/revb_cells.py $(REVB_DIR)/$(1).odb $(REVB_DIR)/$(1)_cells.txt \
	  > $(REVB_DIR)/logs/$(1)_cells.log 2>&1 || { tail -20 $(REVB_DIR)/logs/$(1)_cells.log; exit 1; }
endef

# Runs a check into $@, which is written only when the check passes.
define revb_check
	@mkdir -p $(@D)
	{ $(1); } > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@
endef

# STAMPS
$(REVB_DIR)/stamps/start.hash: $(REVA_BUILD) FORCE
	@test -f $(REVA_ODB) || { echo "no $(REVA_ODB): give REVA_DIR=... with revision A's finished layout"; exit 1; }
	$(call flow_stamp,$(REVA_ODB) flow/scripts/revb_start.tcl flow/scripts/libraries.tcl flow/scripts/extract.tcl flow/scripts/cuts.tcl flow/checks/revb_cells.py,KIT_% SRAM_% RC_%)

$(REVB_DIR)/stamps/start_report.hash: $(REVB_DIR)/stamps/start.hash flow/scripts/revb_report.tcl FORCE
	$(call flow_stamp,$< flow/scripts/revb_report.tcl $(REVB_SCRIPTS) $(REVB_SDC) $(SDC_FILES),RC_%)

$(REVB_DIR)/stamps/repair.hash: $(REVB_DIR)/stamps/start.hash flow/scripts/revb_repair.tcl FORCE
	$(call flow_stamp,$< flow/scripts/revb_repair.tcl $(REVB_SCRIPTS) $(REVB_SDC) $(SDC_FILES),REVB_CHANGE_LIMIT REVB_DIODE_RESERVE REVB_NEIGHBOUR_MOVE REVB_SLEW_BUFFER REVB_SLEW_TARGET REVB_SLEW_HOLD_ROOM REVB_HOLD_MARGIN REVB_HOLD_CELL REVB_HOLD_SETUP_ROOM REVB_SETUP_MARGIN ROUTE_%)

$(REVB_DIR)/stamps/route.hash: $(REVB_DIR)/stamps/repair.hash flow/scripts/eco_route.tcl FORCE
	$(call flow_stamp,$< flow/scripts/eco_route.tcl $(REVB_SCRIPTS),REVB_ANTENNA_ROUNDS ROUTE_%)

$(REVB_DIR)/stamps/repair2.hash: $(REVB_DIR)/stamps/route.hash flow/scripts/extract.tcl flow/scripts/revb_repair.tcl FORCE
	$(call flow_stamp,$< flow/scripts/extract.tcl flow/scripts/revb_repair.tcl $(REVB_SCRIPTS) $(REVB_SDC) $(SDC_FILES),REVB_CHANGE_LIMIT REVB_DIODE_RESERVE REVB_NEIGHBOUR_MOVE REVB_SLEW_BUFFER REVB_SLEW_TARGET REVB_SLEW_HOLD_ROOM REVB_HOLD_MARGIN REVB_HOLD_CELL REVB_HOLD_SETUP_ROOM REVB_SETUP_MARGIN ROUTE_% RC_%)

$(REVB_DIR)/stamps/route2.hash: $(REVB_DIR)/stamps/repair2.hash flow/scripts/eco_route.tcl FORCE
	$(call flow_stamp,$< flow/scripts/eco_route.tcl $(REVB_SCRIPTS),REVB_ANTENNA_ROUNDS ROUTE_%)

$(REVB_DIR)/stamps/finish.hash: $(REVB_DIR)/stamps/route2.hash flow/scripts/finish.tcl flow/scripts/final_report.tcl flow/scripts/revb_report.tcl FORCE
	$(call flow_stamp,$< flow/scripts/finish.tcl flow/scripts/extract.tcl flow/scripts/final_report.tcl flow/scripts/revb_report.tcl $(REVB_SCRIPTS) $(REVB_SDC) $(SDC_FILES),FINISH_FILL RC_%)

$(REVB_DIR)/stamps/gds.hash: $(REVB_DIR)/stamps/finish.hash flow/scripts/gds.py FORCE
	$(call flow_stamp,$< flow/scripts/gds.py,FINISH_GDS FINISH_KLAYOUT_TECH)

# STAGES
# The start is revision A without fill, with its own extraction and a listing of its cells.
$(REVB_DIR)/11_start.odb: $(REVB_DIR)/stamps/start.hash
	$(call revb_openroad,11_start,revb_start,REVB_START=$(REVA_ODB))
	$(call revb_openroad,11_start_extract,extract,EXTRACT_FROM=11_start EXTRACT_TO=11_start)
	$(call revb_cells,11_start)

$(REVB_DIR)/11_start_func.txt: $(REVB_DIR)/stamps/start_report.hash | $(REVB_DIR)/11_start.odb
	$(call revb_reports,11_start)

$(REVB_DIR)/11_repair.odb: $(REVB_DIR)/stamps/repair.hash | $(REVB_DIR)/11_start.odb
	$(call revb_openroad,11_repair,revb_repair)

$(REVB_DIR)/11_route.odb: $(REVB_DIR)/stamps/route.hash | $(REVB_DIR)/11_repair.odb
	$(call revb_openroad,11_route,eco_route,EDIT_FROM=11_repair EDIT_TO=11_route EDIT_ANTENNA_ROUNDS=$(REVB_ANTENNA_ROUNDS))

# A second round repairs what the first round's routing put over the limits, on that routing's own
# extraction. A rerouted net beside an untouched long one adds to its coupling capacitance, which
# took 42 pins that were under 1.0 ns at the start over it (revb-02, revb-03).
$(REVB_DIR)/11_repair2.odb: $(REVB_DIR)/stamps/repair2.hash | $(REVB_DIR)/11_route.odb
	$(call revb_openroad,11_route_extract,extract,EXTRACT_FROM=11_route EXTRACT_TO=11_route)
	$(call revb_openroad,11_repair2,revb_repair,REVB_FROM=11_route REVB_TO=11_repair2)

$(REVB_DIR)/11_route2.odb: $(REVB_DIR)/stamps/route2.hash | $(REVB_DIR)/11_repair2.odb
	$(call revb_openroad,11_route2,eco_route,EDIT_FROM=11_repair2 EDIT_TO=11_route2 EDIT_ANTENNA_ROUNDS=$(REVB_ANTENNA_ROUNDS))

$(REVB_DIR)/12_final.odb: $(REVB_DIR)/stamps/finish.hash | $(REVB_DIR)/11_route2.odb
	$(call revb_openroad,12_final,finish,FINISH_FROM=11_route2)
	$(call revb_openroad,12_extract,extract,EXTRACT_FROM=12_final EXTRACT_TO=12_final)
	$(call revb_openroad,12_report,final_report)
	$(call revb_reports,12_final)
	$(call revb_cells,12_final)

$(REVB_DIR)/final.gds: $(REVB_DIR)/stamps/gds.hash | $(REVB_DIR)/12_final.odb
	@mkdir -p $(REVB_DIR)/logs
	/usr/bin/time -f '%e' -o $(REVB_DIR)/logs/13_gds.time \
	  klayout -zz -rd def_file=$(REVB_DIR)/final.def -rd out_file=$@ -r flow/scripts/gds.py \
	  > $(REVB_DIR)/logs/13_gds.log 2>&1 || { tail -20 $(REVB_DIR)/logs/13_gds.log; exit 1; }

$(REVB_DIR)/final.png: $(REVB_DIR)/12_final.odb flow/scripts/picture.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/picture.py $< $@ > $(REVB_DIR)/logs/final_picture.log 2>&1
	convert $@ -resize 800x -colors 64 $@

# CHECKS
# The ECO's own limits and SDC, then the flow's checks of skew, hold buffers, utilization, outline,
# pin sides, feed points and unloaded cells on revision B, and the strict antenna check of its GDS.
REVB_CHECKS = revb_changes revb_sdc clock_skew hold_area utilization power_sources spare_cells unloaded_cells antenna_strict

$(REVB_DIR)/checks/revb_changes.txt: $(REVB_DIR)/12_final.odb flow/checks/revb_changes.py
	$(call revb_check,$(PYTHON) flow/checks/revb_changes.py $(REVB_DIR)/11_start_cells.txt $(REVB_DIR)/12_final_cells.txt)

$(REVB_DIR)/checks/revb_sdc.txt: $(REVB_SDC) $(SDC_FILES) flow/checks/revb_sdc.py
	$(call revb_check,$(PYTHON) flow/checks/revb_sdc.py $(REVB_SDC_FUNC) constraints/func.sdc $(REVB_SDC_SHIFT) constraints/shift.sdc)

$(REVB_DIR)/checks/clock_skew.txt: $(REVB_DIR)/12_final.odb flow/checks/clock_skew.py
	$(call revb_check,$(PYTHON) flow/checks/clock_skew.py $(REVB_DIR)/12_final_clock_pins.txt)

$(REVB_DIR)/checks/hold_area.txt: $(REVB_DIR)/12_final.odb flow/checks/hold_area.py
	$(call revb_check,$(OPENROAD) -no_init -no_splash -exit -python flow/checks/hold_area.py $(REVB_DIR)/12_final.odb)

$(REVB_DIR)/checks/utilization.txt: $(REVB_DIR)/12_final.odb flow/checks/utilization.py flow/checks/floorplan_check.py
	$(call revb_check,$(OPENROAD) -no_init -no_splash -exit -python flow/checks/utilization.py $(REVB_DIR)/12_final.odb)

$(REVB_DIR)/checks/power_sources.txt: $(REVB_DIR)/12_final.odb flow/scripts/power_sources.py signoff/kerrera_rdp.power.toml
	$(call revb_check,$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/power_sources.py $(REVB_DIR)/final.odb $(REVB_DIR)/power.toml \
	  && cmp $(REVB_DIR)/power.toml signoff/kerrera_rdp.power.toml && echo "PASS feed points as signoff/kerrera_rdp.power.toml")

# Revision B keeps revision A's spares as they are, those of the patch used and the rest unused.
$(REVB_DIR)/checks/spare_cells.txt: $(REVB_DIR)/12_final.odb flow/scripts/spare_listing.py flow/checks/spare_cells.py $(METAL_DIR)/checks/spare_cells.txt
	@mkdir -p $(REVB_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/spare_listing.py $(REVB_DIR)/12_final.odb $(REVB_DIR)/12_final_spares.txt \
	  > $(REVB_DIR)/logs/12_final_spares.log 2>&1 || { tail -20 $(REVB_DIR)/logs/12_final_spares.log; exit 1; }
	$(call revb_check,$(PYTHON) flow/checks/spare_cells.py $(REVB_DIR)/12_final_spares.txt --used $(METAL_DIR)/spares_used.txt \
	  --unused-out $(REVB_DIR)/12_final_spares_unused.txt)

$(REVB_DIR)/checks/unloaded_cells.txt: $(REVB_DIR)/checks/spare_cells.txt flow/scripts/output_loads.py flow/checks/unloaded_cells.py
	@mkdir -p $(REVB_DIR)/logs
	@rm -f $(REVB_DIR)/12_final_output_loads.txt
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/output_loads.py $(REVB_DIR)/12_final.odb $(REVB_DIR)/12_final_output_loads.txt \
	  > $(REVB_DIR)/logs/12_final_output_loads.log 2>&1 || { tail -20 $(REVB_DIR)/logs/12_final_output_loads.log; exit 1; }
	$(call revb_check,$(PYTHON) flow/checks/unloaded_cells.py $(REVB_DIR)/12_final_output_loads.txt --spares $(REVB_DIR)/12_final_spares_unused.txt)

$(REVB_DIR)/checks/antenna_strict.txt: $(REVB_DIR)/final.gds flow/checks/antenna_strict.py
	$(call revb_check,$(PYTHON) flow/checks/antenna_strict.py $< --top kerrera_rdp --work $(REVB_DIR)/antenna_strict --threads $(ANTENNA_THREADS))

# Each own check of revision B on its bad inputs, where it must fail: listings in tests/cases/revb
# that break one limit each, revision A's SDCs and an SDC that loosens hold and the load, and the
# bad cases of the checks that revision A shares.
REVB_BAD_LISTINGS = $(filter-out %/start_cells.txt %/final_cells.txt,$(wildcard tests/cases/revb/*_cells.txt))
REVB_BAD_SDC = constraints/func.sdc:constraints/func.sdc constraints/shift.sdc:constraints/shift.sdc \
  tests/cases/revb/loose_hold.sdc:constraints/func.sdc
REVB_SPARE_CASES = $(addprefix tests/cases/spare_cells/,spares_untied.txt spares_kind.txt spares_distant.txt spares_area.txt spares_used.txt spares_clock.txt)
REVB_BAD_LAYOUTS = layout_hold:hold_area layout_sparse:utilization layout_outline:utilization layout_pins:utilization

revb-check-cases:
	@status=0; \
	must_fail() { echo "== $$*"; if "$$@"; then echo "== passed, but must fail"; status=1; fi; }; \
	for listing in $(REVB_BAD_LISTINGS); do \
	  must_fail $(PYTHON) flow/checks/revb_changes.py tests/cases/revb/start_cells.txt $$listing; \
	done; \
	for pair in $(REVB_BAD_SDC); do \
	  must_fail $(PYTHON) flow/checks/revb_sdc.py $${pair%%:*} $${pair##*:}; \
	done; \
	must_fail $(PYTHON) flow/checks/clock_skew.py tests/cases/clock_skew/clock_pins_spread.txt; \
	must_fail $(PYTHON) flow/checks/unloaded_cells.py tests/cases/unloaded/outputs_unloaded.txt; \
	must_fail $(PYTHON) flow/checks/unloaded_cells.py tests/cases/spare_cells/outputs_unloaded.txt --spares tests/cases/spare_cells/unused.txt; \
	for listing in $(REVB_SPARE_CASES); do \
	  must_fail $(PYTHON) flow/checks/spare_cells.py $$listing; \
	done; \
	must_fail $(PYTHON) flow/checks/spare_cells.py tests/cases/spare_cells/spares.txt --used tests/cases/spare_cells/used.txt; \
	mkdir -p build/cases/revb; \
	for pair in $(REVB_BAD_LAYOUTS); do \
	  $(OPENROAD) -no_init -no_splash -exit -python tests/cases/layout/make_layout.py tests/cases/layout/$${pair%%:*}.txt \
	    build/cases/revb/$${pair%%:*}.odb > build/cases/revb/$${pair%%:*}.log 2>&1 || { echo "== no layout from $${pair%%:*}"; status=1; }; \
	  must_fail $(OPENROAD) -no_init -no_splash -exit -python flow/checks/$${pair##*:}.py build/cases/revb/$${pair%%:*}.odb; \
	done; \
	echo "== the good cases"; \
	$(PYTHON) flow/checks/revb_changes.py tests/cases/revb/start_cells.txt tests/cases/revb/final_cells.txt || status=1; \
	$(PYTHON) flow/checks/revb_sdc.py $(REVB_SDC_FUNC) constraints/func.sdc $(REVB_SDC_SHIFT) constraints/shift.sdc || status=1; \
	$(PYTHON) flow/checks/unloaded_cells.py tests/cases/unloaded/outputs.txt || status=1; \
	$(PYTHON) flow/checks/spare_cells.py tests/cases/spare_cells/spares.txt || status=1; \
	$(PYTHON) flow/checks/spare_cells.py tests/cases/spare_cells/spares_used.txt --used tests/cases/spare_cells/used.txt || status=1; \
	$(PYTHON) flow/checks/unloaded_cells.py tests/cases/spare_cells/outputs.txt --spares tests/cases/spare_cells/unused.txt || status=1; \
	exit $$status

# SIGN-OFF OF REVISION B
signoff-b-run: $(REVB_DIR)/final.gds
	signoff run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) $(REVB_SIGNOFF_VARS) $(SIGNOFF_RECORD) --out build/signoff/revb

# The start's reports go with the checks, for the figures before the ECO.
signoff-b-checks: $(foreach check,$(REVB_CHECKS),$(REVB_DIR)/checks/$(check).txt) $(REVB_DIR)/11_start_func.txt

release-b: $(REVB_DIR)/final.gds
	signoff run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) $(REVB_SIGNOFF_VARS) --release --out build/signoff/revb_release

.PHONY: revb revb-start revb-repair revb-route revb-round2 revb-finish revb-picture revb-check-cases revb-times \
  signoff-b signoff-b-run signoff-b-checks release-b
revb: $(REVB_DIR)/final.gds $(REVB_DIR)/11_start_func.txt
revb-start: $(REVB_DIR)/11_start.odb $(REVB_DIR)/11_start_func.txt
revb-repair: $(REVB_DIR)/11_repair.odb
revb-route: $(REVB_DIR)/11_route.odb
revb-round2: $(REVB_DIR)/11_route2.odb
revb-finish: $(REVB_DIR)/12_final.odb
revb-picture: $(REVB_DIR)/final.png

revb-times:
	@for stage in 11_start 11_start_extract 11_start_func 11_start_shift 11_repair 11_route 11_route_extract \
	  11_repair2 11_route2 12_final 12_extract 12_report \
	  12_final_func 12_final_shift 13_gds; do \
	  test -f $(REVB_DIR)/logs/$$stage.time && printf '%-18s %8s s\n' $$stage "$$(tail -1 $(REVB_DIR)/logs/$$stage.time)"; \
	done; true
