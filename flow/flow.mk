FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
YOSYS ?= yosys

include flow/config.mk

ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
endif

SDC_FILES = $(wildcard constraints/*.sdc)
FLOW_SCRIPTS = flow/scripts/libraries.tcl flow/scripts/constraints.tcl flow/scripts/partition.tcl \
  flow/scripts/cuts.tcl flow/scripts/rc.tcl flow/scripts/parasitics.tcl

export FLOW_DIR TOP RTL_FILES SURVIVOR_DEPTH
export $(filter KIT_% RC_% SRAM_% CONSTRAINTS_% SYNTH_% FLOORPLAN_% SCAN_% GRID_% PLACE_% SPARE_% REPAIR_%,$(.VARIABLES))
export YOSYS_MAX_THREADS = 1

# STAMPS
# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that hash
# changes, so a fresh checkout with new file dates does not rebuild what the cache already holds.
flow_settings = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))

define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(call flow_settings,$(2))'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs flow/scripts/$(2).tcl with its log as $(1); $(3) sets environment variables of that stage alone.
define flow_openroad
	@mkdir -p $(FLOW_DIR)/logs
	$(3) /usr/bin/time -f '%e' -o $(FLOW_DIR)/logs/$(1).time \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2).tcl \
	  > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# Synthesis reads the top and the file list from the design file, and both are in the hash as TOP and
# RTL_FILES, so a change of the bench's runs there does not rebuild the layout.
$(FLOW_DIR)/stamps/synth.hash: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/scripts/sort_rtlil.py FORCE
	$(call flow_stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/scripts/sort_rtlil.py,KIT_% SRAM_% SYNTH_% SURVIVOR_DEPTH TOP)

$(FLOW_DIR)/stamps/floorplan.hash: $(FLOW_DIR)/stamps/synth.hash flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) $(SRAM_LEF_FLOW) FORCE
	$(call flow_stamp,$< flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) $(SRAM_LEF_FLOW),KIT_% SRAM_% FLOORPLAN_% PLACE_PADDING)

# The SRAM LEFs that OpenROAD reads, with gate areas that allow for each macro's own metal
build/lef/%.lef: $(SRAM_DIR)/lef/%.lef flow/scripts/sram_antenna_lef.py
	@mkdir -p $(@D)
	python3 flow/scripts/sram_antenna_lef.py $< $@

$(FLOW_DIR)/stamps/scan.hash: $(FLOW_DIR)/stamps/floorplan.hash flow/scripts/scan.tcl $(SDC_FILES) FORCE
	$(call flow_stamp,$< flow/scripts/scan.tcl $(FLOW_SCRIPTS) $(SDC_FILES),CONSTRAINTS_% SCAN_%)

$(FLOW_DIR)/stamps/grid.hash: $(FLOW_DIR)/stamps/scan.hash flow/scripts/grid.tcl FORCE
	$(call flow_stamp,$< flow/scripts/grid.tcl $(FLOW_SCRIPTS),GRID_%)

$(FLOW_DIR)/stamps/place.hash: $(FLOW_DIR)/stamps/grid.hash flow/scripts/place.tcl flow/scripts/spares.tcl $(SDC_FILES) FORCE
	$(call flow_stamp,$< flow/scripts/place.tcl flow/scripts/spares.tcl $(FLOW_SCRIPTS) $(SDC_FILES),CONSTRAINTS_% PLACE_% SPARE_% FLOORPLAN_MACRO_HALO RC_%)

$(FLOW_DIR)/stamps/repair.hash: $(FLOW_DIR)/stamps/place.hash flow/scripts/repair.tcl $(SDC_FILES) FORCE
	$(call flow_stamp,$< flow/scripts/repair.tcl $(FLOW_SCRIPTS) $(SDC_FILES),CONSTRAINTS_% REPAIR_% RC_%)

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth.hash
	@test -n "$(TOP)" || { echo "no $(DESIGN_JSON): give DESIGN_JSON=..."; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	/usr/bin/time -f '%e' -o $(FLOW_DIR)/logs/1_synth.time \
	  $(YOSYS) -q -l $(FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl
	@cat $(FLOW_DIR)/1_synth_cells.txt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.hash | $(FLOW_DIR)/1_synth.v
	$(call flow_openroad,2_floorplan,floorplan)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/stamps/scan.hash | $(FLOW_DIR)/2_floorplan.odb
	$(call flow_openroad,3_scan,scan)

$(FLOW_DIR)/4_grid.odb: $(FLOW_DIR)/stamps/grid.hash | $(FLOW_DIR)/3_scan.odb
	$(call flow_openroad,4_grid,grid)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/stamps/place.hash | $(FLOW_DIR)/4_grid.odb
	$(call flow_openroad,5_place,place)

$(FLOW_DIR)/6_repair.odb: $(FLOW_DIR)/stamps/repair.hash | $(FLOW_DIR)/5_place.odb
	$(call flow_openroad,6_repair,repair)

$(FLOW_DIR)/5_check.txt: $(FLOW_DIR)/5_place.odb flow/checks/floorplan_check.py flow/config.mk
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/floorplan_check.py $(FLOW_DIR)/5_place.odb > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_DIR)/6_repair.png: $(FLOW_DIR)/6_repair.odb flow/scripts/picture.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/picture.py $< $@ > $(FLOW_DIR)/logs/picture.log 2>&1

.PHONY: flow-synth flow-floorplan flow-scan flow-grid flow-place flow-repair flow-check flow-picture flow-times flow-clean FORCE
FORCE:

flow-synth: $(FLOW_DIR)/1_synth.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-scan: $(FLOW_DIR)/3_scan.odb
flow-grid: $(FLOW_DIR)/4_grid.odb
flow-place: $(FLOW_DIR)/5_place.odb
flow-repair: $(FLOW_DIR)/6_repair.odb
flow-check: $(FLOW_DIR)/5_check.txt
flow-picture: $(FLOW_DIR)/6_repair.png

flow-times:
	@for stage in 1_synth 2_floorplan 3_scan 4_grid 5_place 6_repair; do \
	  test -f $(FLOW_DIR)/logs/$$stage.time && printf '%-12s %8s s\n' $$stage "$$(tail -1 $(FLOW_DIR)/logs/$$stage.time)"; \
	done; true

flow-clean:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.txt \
	  $(FLOW_DIR)/*.rpt $(FLOW_DIR)/*.png $(FLOW_DIR)/*.svg $(FLOW_DIR)/abc.constr
