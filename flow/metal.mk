# REVISION A: THE BASE, CHANGE CR-1 AND THE HELD-WORD MEND IN METAL
# The flow in FLOW_DIR builds the base layers with release 1.1's register values and register crossings.
# Revision A is that layout with change CR-1 and the held-word mend made in metal alone: the changed RTL
# is synthesized, its changed registers and clock-gate enables are found by comparing it with the base's
# synthesis, and flow/scripts/metal_patch.py maps the difference onto the nearest spares and tie nets of
# the base's final database. The patch must equal the committed eco/metal.patch, and only its nets are
# routed again, on Metal1 to Metal4.
METAL_DIR ?= build/metal
METAL_PATCH_FILE = eco/metal.patch
# Nets of the base routed again with the patch: in metal-01 the patch nets eco_cr1_hrdata_0_d and
# eco_cr1_tx_ctrl_word_6_q were left shorted to these two on Metal2, whose held wires cross the pins.
METAL_REROUTE = u_ahb_regs.u_tx_counters.count[185] u_ahb_regs.rx_shadow[146]
# Patch nets that reach Metal5 in the base and lose those wires when they are routed again on Metal1
# to Metal4. In route-12 the flop output u_ahb_regs.ctrl[6] has three shapes on Via4 and Metal5, and
# its two functional loads move to the patch's inverter, so its wiring cannot stay as it is.
METAL_HIGH_NETS = u_ahb_regs.ctrl[6]
METAL_LIBERTY = $(KIT_LIB_SLOW) $(SRAM_LIB_SLOW)
METAL_SCRIPTS = flow/scripts/metal_eco.tcl flow/scripts/metal_route.tcl flow/scripts/metal_splice.py \
  flow/scripts/metal_final.tcl flow/scripts/supply_pins.tcl flow/scripts/libraries.tcl

define metal_step
	@mkdir -p $(METAL_DIR)/logs
	METAL_DIR=$(METAL_DIR) METAL_FROM=$(FLOW_DIR)/final.odb METAL_PATCH=$(METAL_DIR)/metal.patch METAL_HIGH_NETS='$(METAL_HIGH_NETS)' \
	  /usr/bin/time -f '%e' -o $(METAL_DIR)/logs/$(1).time $(2) > $(METAL_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/$(1).log; exit 1; }
endef

# STAMPS
$(METAL_DIR)/stamps/synth.hash: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/scripts/sort_rtlil.py FORCE
	$(call flow_stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/scripts/sort_rtlil.py,KIT_% SRAM_% SYNTH_% SURVIVOR_DEPTH TOP)

$(METAL_DIR)/stamps/patch.hash: $(METAL_DIR)/stamps/synth.hash $(FLOW_DIR)/final.gds flow/scripts/metal_patch.py flow/scripts/spare_listing.py $(METAL_PATCH_FILE) FORCE
	$(call flow_stamp,$(METAL_DIR)/stamps/synth.hash $(FLOW_DIR)/final.def flow/scripts/metal_patch.py flow/scripts/spare_listing.py $(METAL_PATCH_FILE),KIT_LIB_SLOW SRAM_% METAL_REROUTE SPARE_TIE_FANOUT)

$(METAL_DIR)/stamps/eco.hash: $(METAL_DIR)/stamps/patch.hash $(METAL_SCRIPTS) $(SRAM_LEF_FLOW) FORCE
	$(call flow_stamp,$< $(METAL_SCRIPTS) $(SRAM_LEF_FLOW),KIT_% SRAM_% ROUTE_% METAL_HIGH_NETS)

$(METAL_DIR)/stamps/report.hash: $(METAL_DIR)/stamps/eco.hash flow/scripts/extract.tcl flow/scripts/final_report.tcl $(FLOW_SCRIPTS) $(SDC_FILES) FORCE
	$(call flow_stamp,$< flow/scripts/extract.tcl flow/scripts/final_report.tcl flow/scripts/backend.tcl $(FLOW_SCRIPTS) $(SDC_FILES),RC_% CONSTRAINTS_%)

# CHANGED RTL
# The design's own parameters, which are CR-1's values.
$(METAL_DIR)/1_synth.v: $(METAL_DIR)/stamps/synth.hash
	@mkdir -p $(METAL_DIR)/logs
	FLOW_DIR=$(METAL_DIR) SYNTH_PARAMETERS= /usr/bin/time -f '%e' -o $(METAL_DIR)/logs/1_synth.time \
	  $(YOSYS) -q -l $(METAL_DIR)/logs/1_synth.log -c flow/synth.tcl

# PATCH
# Written from the base's final database and compared with the committed patch, so that a change of
# either shows.
$(METAL_DIR)/metal.patch: $(METAL_DIR)/stamps/patch.hash | $(METAL_DIR)/1_synth.v
	@mkdir -p $(METAL_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/spare_listing.py $(FLOW_DIR)/final.odb $(METAL_DIR)/base_spares.txt \
	  > $(METAL_DIR)/logs/base_spares.log 2>&1 || { tail -20 $(METAL_DIR)/logs/base_spares.log; exit 1; }
	$(PYTHON) flow/scripts/metal_patch.py --liberty $(METAL_LIBERTY) --base-synth $(FLOW_DIR)/1_synth.v \
	  --changed-synth $(METAL_DIR)/1_synth.v --final $(FLOW_DIR)/final.v --spares $(METAL_DIR)/base_spares.txt \
	  --patch $@.new --report $(METAL_DIR)/metal_cones.txt --tie-fanout $(SPARE_TIE_FANOUT) --reroute $(METAL_REROUTE)
	cmp $@.new $(METAL_PATCH_FILE) || { echo "the patch differs from $(METAL_PATCH_FILE): commit $@.new"; exit 1; }
	@mv -f $@.new $@

# METAL ECO
$(METAL_DIR)/final.odb: $(METAL_DIR)/stamps/eco.hash | $(METAL_DIR)/metal.patch
	rm -f $(METAL_DIR)/final.odb $(METAL_DIR)/12_final.odb
	$(call metal_step,metal_eco,$(OPENROAD) -no_init -no_splash -exit flow/scripts/metal_eco.tcl)
	$(call metal_step,metal_route,$(OPENROAD) -no_init -no_splash -exit flow/scripts/metal_route.tcl)
	$(call metal_step,metal_splice,$(PYTHON) flow/scripts/metal_splice.py $(METAL_DIR)/metal_patched.def $(METAL_DIR)/metal_routed.def $(METAL_DIR)/metal_nets.txt $(METAL_DIR)/final.def)
	$(call metal_step,metal_final,$(OPENROAD) -no_init -no_splash -exit flow/scripts/metal_final.tcl)
	@cat $(METAL_DIR)/metal_final.txt

$(METAL_DIR)/final.gds: $(METAL_DIR)/stamps/eco.hash | $(METAL_DIR)/final.odb
	$(call metal_step,13_gds,klayout -zz -rd def_file=$(METAL_DIR)/final.def -rd out_file=$@ -r flow/scripts/gds.py)

# Revision A's timing on its own extraction, as the flow reports the base.
$(METAL_DIR)/12_final_timing.txt: $(METAL_DIR)/stamps/report.hash | $(METAL_DIR)/final.odb
	@mkdir -p $(METAL_DIR)/logs
	cp $(FLOW_DIR)/7_scan_chains.txt $(METAL_DIR)/7_scan_chains.txt
	FLOW_DIR=$(METAL_DIR) EXTRACT_FROM=12_final EXTRACT_TO=12_final /usr/bin/time -f '%e' -o $(METAL_DIR)/logs/12_extract.time \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/extract.tcl > $(METAL_DIR)/logs/12_extract.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/12_extract.log; exit 1; }
	FLOW_DIR=$(METAL_DIR) /usr/bin/time -f '%e' -o $(METAL_DIR)/logs/12_report.time \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/final_report.tcl > $(METAL_DIR)/logs/12_report.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/12_report.log; exit 1; }

$(METAL_DIR)/final.png: $(METAL_DIR)/final.odb flow/scripts/picture.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/picture.py $< $@ > $(METAL_DIR)/logs/final_picture.log 2>&1
	convert $@ -resize 800x -colors 64 $@

# CHECKS
# Revision A's own checks: the spares, with those of the patch used, cells without a load, the scan
# chains through the changed registers, the outputs after reset and the antenna ratios of the GDS by
# the strict copy of the kit's deck.
METAL_CHECKS = spare_cells unloaded_cells scan_shift reset_outputs antenna_strict

$(METAL_DIR)/checks/spare_cells.txt: $(METAL_DIR)/final.odb flow/scripts/spare_listing.py flow/checks/spare_cells.py $(METAL_DIR)/metal.patch
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/spare_listing.py $(METAL_DIR)/final.odb $(METAL_DIR)/final_spares.txt \
	  > $(METAL_DIR)/logs/final_spares.log 2>&1 || { tail -20 $(METAL_DIR)/logs/final_spares.log; exit 1; }
	grep -o '^# spare_[0-9]*_[a-z0-9_]*' $(METAL_DIR)/metal.patch | cut -c3- > $(METAL_DIR)/spares_used.txt
	$(PYTHON) flow/checks/spare_cells.py $(METAL_DIR)/final_spares.txt --used $(METAL_DIR)/spares_used.txt \
	  --unused-out $(METAL_DIR)/spares_unused.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(METAL_DIR)/checks/unloaded_cells.txt: $(METAL_DIR)/checks/spare_cells.txt flow/scripts/output_loads.py flow/checks/unloaded_cells.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/output_loads.py $(METAL_DIR)/final.odb $(METAL_DIR)/final_output_loads.txt \
	  > $(METAL_DIR)/logs/final_output_loads.log 2>&1 || { tail -20 $(METAL_DIR)/logs/final_output_loads.log; exit 1; }
	$(PYTHON) flow/checks/unloaded_cells.py $(METAL_DIR)/final_output_loads.txt --spares $(METAL_DIR)/spares_unused.txt \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(METAL_DIR)/checks/scan_shift.txt: $(METAL_DIR)/final.odb flow/checks/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/scan_shift.py $(METAL_DIR)/final.v $(FLOW_DIR)/7_scan_chains.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(METAL_DIR)/checks/reset_outputs.txt: $(METAL_DIR)/final.odb flow/checks/reset_outputs.py
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/reset_outputs.py $(METAL_DIR)/final.v > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(METAL_DIR)/checks/antenna_strict.txt: $(METAL_DIR)/final.gds flow/checks/antenna_strict.py
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/antenna_strict.py $< --top kerrera_rdp --work $(METAL_DIR)/antenna_strict \
	  --threads $(ANTENNA_THREADS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@tail -1 $@

.PHONY: metal-synth metal-patch metal-eco metal-gds metal-checks metal-times
metal-synth: $(METAL_DIR)/1_synth.v
metal-patch: $(METAL_DIR)/metal.patch
metal-eco: $(METAL_DIR)/final.odb
metal-gds: $(METAL_DIR)/final.gds $(METAL_DIR)/final.png $(METAL_DIR)/12_final_timing.txt
metal-checks: $(foreach check,$(METAL_CHECKS),$(METAL_DIR)/checks/$(check).txt)

metal-times:
	@for stage in 1_synth metal_eco metal_route metal_splice metal_final 13_gds 12_extract 12_report; do \
	  test -f $(METAL_DIR)/logs/$$stage.time && printf '%-14s %8s s\n' $$stage "$$(tail -1 $(METAL_DIR)/logs/$$stage.time)"; \
	done; true
