# STITCH
STITCH_BAND = 30
STITCH_OUTPUT_BUFFER = sg13g2_buf_4
STITCH_PORT_BUFFER = sg13g2_buf_4

# CLOCK TREE
# IHP's fanout limit of 8 holds on clock nets too, so no cluster may be larger.
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_TRUNK_STEP = 300
CTS_BALANCE_BUFFER = sg13g2_buf_4
CTS_BALANCE_BUFFERS = 8
CTS_BUFFER_DISTANCE = 100
CTS_REGISTER_SKEW = 0.30
CTS_TRIM_BUFFER = sg13g2_buf_2
CTS_TRIM_STEP = 0.10
CTS_TRIM_PASSES = 3
CTS_SRAM_BUFFER = sg13g2_buf_8
CTS_SRAM_REACH = 1200
CTS_SRAM_SKEW = 0.50
CTS_SRAM_BUFFER_DELAY = 0.13
CTS_SRAM_WIRE_FACTOR = 0.2

# REPAIR AFTER THE TREE
CTS_REPAIR_SETUP_MARGIN = 0.15
CTS_REPAIR_HOLD_MARGIN = 0.04
CTS_REPAIR_HOLD_BUFFER_PERCENT = 8

# ROUTING
ROUTE_LAYERS = Metal2-Metal5
ROUTE_ADJUSTMENTS = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
# Setup margin of the repair on global-route parasitics, for the detours of detailed routing.
ROUTE_SETUP_MARGIN = 0.1
ROUTE_DIODE = sg13g2_antennanp
ROUTE_ANTENNA_ITERATIONS = 5
ROUTE_ANTENNA_MARGIN = 10
ROUTE_THREADS = 8
ROUTE_ITERATIONS = 40

# ECO ON THE ROUTED DATABASE
# Hold after the tree was judged on estimated clock wires, so the last misses are repaired on the
# extracted routed design. The margins cover the sign-off's minimum and maximum RC corners.
# The setup margin is larger than the shift that one round's rerouting gave (+0.052 to -0.043 ns in
# route-02).
ECO_SETUP_MARGIN = 0.15
ECO_HOLD_MARGIN = 0.05
# Slew and capacitance repair on the routed parasitics, with this margin in percent.
ECO_REPAIR_DESIGN = 1
ECO_SLEW_MARGIN = 10
# The clock slew limit of 150 ps at the typical corner reads about 205 ps at the slow one (signoff-02,
# u_queue_e1.rd_data_valid: 154 ps typical, 209 ps slow); a pin over 0.18 ns at the slow corner gets a buffer.
ECO_CLOCK_SLEW = 0.18
ECO_CLOCK_BUFFER = sg13g2_buf_8
# Rounds of antenna repair and routing after the ECO's detailed route.
ECO_ANTENNA_ROUNDS = 2
# Fanout limit for clock buffers in each ECO round (0: the tree is left alone). The first round's result
# showed a root of a gated branch over the limit, which the second round splits.
ECO_ROUND1_CLOCK_FANOUT = 0
ECO_ROUND2_CLOCK_FANOUT = 8
# Skew of the clock trim on the extracted tree in each round (0: no trim), with CTS_TRIM_BUFFER and
# CTS_TRIM_STEP.
ECO_ROUND1_CLOCK_TRIM_SKEW = 0.35
ECO_ROUND2_CLOCK_TRIM_SKEW = 0.35
# The third round follows the SRAM clock stage and leaves the tree as that stage made it. Every round
# moves only the cells that it adds or resizes (1: cells that keep their master are held in place, 0:
# the legalizer may move any cell), since in route-09 a round that moved every cell lost setup.
ECO_ROUND3_CLOCK_FANOUT = 8
ECO_ROUND3_CLOCK_TRIM_SKEW = 0
ECO_ROUND1_HOLD_PLACED = 1
ECO_ROUND2_HOLD_PLACED = 1
ECO_ROUND3_HOLD_PLACED = 1

# SRAM CLOCK ALIGNMENT
# After the second round, SRAMs whose routed clock arrives early are delayed to the tree builder's
# target (sram_clock.tcl): ALIGN_BUFFER cells one at a time, up to ALIGN_MAX_BUFFERS, until the pin is
# within ALIGN_TOLERANCE (ns) of the target. Setup is sized only where it falls under ALIGN_SETUP_MARGIN.
ALIGN_BUFFER = sg13g2_buf_4
ALIGN_MAX_BUFFERS = 4
ALIGN_TOLERANCE = 0.05
ALIGN_SETUP_MARGIN = 0.05

# The finish takes the database of the third ECO round (11_eco4). The first round's repairs and hold
# buffers move setup a little once routed (-0.07 ns at 3 endpoints in route-02), which a second round
# of sizing on its extraction takes back. The SRAM clock stage repairs hold at the delayed SRAMs on
# estimated wires for its new nets, and routed they read later: in a build at commit a269a32 an SRAM
# data input at the fast corner went from +0.05 ns on the estimate to -0.027 ns on the extraction
# (record route-06). The third round repairs on the extraction of the SRAM clock stage. FINISH_FROM =
# 11_eco3 skips the third round, 11_eco2 the SRAM clock stage as well, 11_eco the second round,
# 11_route the ECO.
FINISH_FROM ?= 11_eco4
FINISH_STAMP = $(patsubst 11_%,%,$(FINISH_FROM))

# FINISH
FINISH_FILL = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
FINISH_GDS = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
FINISH_KLAYOUT_TECH = $(KIT_DIR)/sg13g2.lyt

export $(filter STITCH_% CTS_% ROUTE_% ECO_% ALIGN_% FINISH_%,$(.VARIABLES))

BACKEND_SCRIPTS = $(FLOW_SCRIPTS) flow/scripts/backend.tcl

# STAMPS
$(FLOW_DIR)/stamps/stitch.hash: $(FLOW_DIR)/stamps/repair.hash flow/scripts/stitch.tcl $(SDC_FILES) FORCE
	$(call flow_stamp,$< flow/scripts/stitch.tcl $(BACKEND_SCRIPTS) $(SDC_FILES),CONSTRAINTS_% STITCH_%)

$(FLOW_DIR)/stamps/cts.hash: $(FLOW_DIR)/stamps/stitch.hash flow/scripts/cts.tcl FORCE
	$(call flow_stamp,$< flow/scripts/cts.tcl $(BACKEND_SCRIPTS),CTS_% FLOORPLAN_MACRO_HALO RC_%)

$(FLOW_DIR)/stamps/cts_repair.hash: $(FLOW_DIR)/stamps/cts.hash flow/scripts/cts_repair.tcl FORCE
	$(call flow_stamp,$< flow/scripts/cts_repair.tcl $(BACKEND_SCRIPTS),REPAIR_% CTS_REPAIR_% RC_%)

$(FLOW_DIR)/stamps/groute.hash: $(FLOW_DIR)/stamps/cts_repair.hash flow/scripts/global_route.tcl FORCE
	$(call flow_stamp,$< flow/scripts/global_route.tcl $(BACKEND_SCRIPTS),REPAIR_% ROUTE_% RC_%)

$(FLOW_DIR)/stamps/route.hash: $(FLOW_DIR)/stamps/groute.hash flow/scripts/detail_route.tcl FORCE
	$(call flow_stamp,$< flow/scripts/detail_route.tcl $(BACKEND_SCRIPTS),ROUTE_%)

$(FLOW_DIR)/stamps/eco.hash: $(FLOW_DIR)/stamps/route.hash flow/scripts/extract.tcl flow/scripts/eco.tcl FORCE
	$(call flow_stamp,$< flow/scripts/extract.tcl flow/scripts/eco.tcl $(BACKEND_SCRIPTS),ECO_% ROUTE_% RC_% CTS_REPAIR_HOLD_BUFFER_PERCENT CTS_TRIM_%)

$(FLOW_DIR)/stamps/eco2.hash: $(FLOW_DIR)/stamps/eco.hash flow/scripts/extract.tcl flow/scripts/eco.tcl FORCE
	$(call flow_stamp,$< flow/scripts/extract.tcl flow/scripts/eco.tcl $(BACKEND_SCRIPTS),ECO_% ROUTE_% RC_% CTS_REPAIR_HOLD_BUFFER_PERCENT CTS_TRIM_%)

$(FLOW_DIR)/stamps/eco3.hash: $(FLOW_DIR)/stamps/eco2.hash flow/scripts/extract.tcl flow/scripts/sram_clock.tcl flow/scripts/eco_edit.tcl flow/scripts/eco_route.tcl FORCE
	$(call flow_stamp,$< flow/scripts/extract.tcl flow/scripts/sram_clock.tcl flow/scripts/eco_edit.tcl flow/scripts/eco_route.tcl $(BACKEND_SCRIPTS),ALIGN_% ECO_HOLD_MARGIN ECO_ANTENNA_ROUNDS ROUTE_% RC_% CTS_SRAM_SKEW CTS_REPAIR_HOLD_BUFFER_PERCENT)

$(FLOW_DIR)/stamps/eco4.hash: $(FLOW_DIR)/stamps/eco3.hash flow/scripts/extract.tcl flow/scripts/eco.tcl FORCE
	$(call flow_stamp,$< flow/scripts/extract.tcl flow/scripts/eco.tcl $(BACKEND_SCRIPTS),ECO_% ROUTE_% RC_% CTS_REPAIR_HOLD_BUFFER_PERCENT CTS_TRIM_%)

$(FLOW_DIR)/stamps/finish.hash: $(FLOW_DIR)/stamps/$(FINISH_STAMP).hash flow/scripts/finish.tcl flow/scripts/extract.tcl flow/scripts/final_report.tcl FORCE
	$(call flow_stamp,$< flow/scripts/finish.tcl flow/scripts/extract.tcl flow/scripts/final_report.tcl $(BACKEND_SCRIPTS),FINISH_% RC_%)

$(FLOW_DIR)/stamps/gds.hash: $(FLOW_DIR)/stamps/finish.hash flow/scripts/gds.py FORCE
	$(call flow_stamp,$< flow/scripts/gds.py,FINISH_%)

# STAGES
$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/stamps/stitch.hash | $(FLOW_DIR)/6_repair.odb
	$(call flow_openroad,7_stitch,stitch)

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/stamps/cts.hash | $(FLOW_DIR)/7_stitch.odb
	$(call flow_openroad,8_cts,cts)

$(FLOW_DIR)/9_cts_repair.odb: $(FLOW_DIR)/stamps/cts_repair.hash | $(FLOW_DIR)/8_cts.odb
	$(call flow_openroad,9_cts_repair,cts_repair)

$(FLOW_DIR)/10_groute.odb: $(FLOW_DIR)/stamps/groute.hash | $(FLOW_DIR)/9_cts_repair.odb
	$(call flow_openroad,10_groute,global_route)

$(FLOW_DIR)/11_route.odb: $(FLOW_DIR)/stamps/route.hash | $(FLOW_DIR)/10_groute.odb
	$(call flow_openroad,11_route,detail_route)

# The stages' own settings go to them as environment variables, not as target-specific variables,
# which make would pass on to the stamps and so make them depend on the order of the build.
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/stamps/eco.hash | $(FLOW_DIR)/11_route.odb
	$(call flow_openroad,11_extract,extract,EXTRACT_FROM=11_route EXTRACT_TO=11_route)
	$(call flow_openroad,11_eco,eco,ECO_FROM=11_route ECO_TO=11_eco ECO_CLOCK_FANOUT=$(ECO_ROUND1_CLOCK_FANOUT) ECO_CLOCK_TRIM_SKEW=$(ECO_ROUND1_CLOCK_TRIM_SKEW) ECO_HOLD_PLACED=$(ECO_ROUND1_HOLD_PLACED))

$(FLOW_DIR)/11_eco2.odb: $(FLOW_DIR)/stamps/eco2.hash | $(FLOW_DIR)/11_eco.odb
	$(call flow_openroad,11_extract2,extract,EXTRACT_FROM=11_eco EXTRACT_TO=11_eco)
	$(call flow_openroad,11_eco2,eco,ECO_FROM=11_eco ECO_TO=11_eco2 ECO_CLOCK_FANOUT=$(ECO_ROUND2_CLOCK_FANOUT) ECO_CLOCK_TRIM_SKEW=$(ECO_ROUND2_CLOCK_TRIM_SKEW) ECO_HOLD_PLACED=$(ECO_ROUND2_HOLD_PLACED))

$(FLOW_DIR)/11_eco3.odb: $(FLOW_DIR)/stamps/eco3.hash | $(FLOW_DIR)/11_eco2.odb
	$(call flow_openroad,11_extract3,extract,EXTRACT_FROM=11_eco2 EXTRACT_TO=11_eco2)
	$(call flow_openroad,11_sram_clock,sram_clock,ALIGN_FROM=11_eco2 ALIGN_TO=11_sram_clock)
	$(call flow_openroad,11_eco3,eco_route,EDIT_FROM=11_sram_clock EDIT_TO=11_eco3 EDIT_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS))

$(FLOW_DIR)/11_eco4.odb: $(FLOW_DIR)/stamps/eco4.hash | $(FLOW_DIR)/11_eco3.odb
	$(call flow_openroad,11_extract4,extract,EXTRACT_FROM=11_eco3 EXTRACT_TO=11_eco3)
	$(call flow_openroad,11_eco4,eco,ECO_FROM=11_eco3 ECO_TO=11_eco4 ECO_CLOCK_FANOUT=$(ECO_ROUND3_CLOCK_FANOUT) ECO_CLOCK_TRIM_SKEW=$(ECO_ROUND3_CLOCK_TRIM_SKEW) ECO_HOLD_PLACED=$(ECO_ROUND3_HOLD_PLACED))

$(FLOW_DIR)/12_final.odb: $(FLOW_DIR)/stamps/finish.hash | $(FLOW_DIR)/$(FINISH_FROM).odb
	$(call flow_openroad,12_final,finish)
	$(call flow_openroad,12_extract,extract,EXTRACT_FROM=12_final EXTRACT_TO=12_final)
	$(call flow_openroad,12_report,final_report)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/stamps/gds.hash | $(FLOW_DIR)/12_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	/usr/bin/time -f '%e' -o $(FLOW_DIR)/logs/13_gds.time \
	  klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd out_file=$@ -r flow/scripts/gds.py \
	  > $(FLOW_DIR)/logs/13_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/13_gds.log; exit 1; }

# CHECKS
BACKEND_CHECKS = clock_skew hold_area utilization scan_shift reset_outputs spare_cells unloaded_cells

# It reads the clock pins after the tree and after the finish, so it waits for the finish (under
# make -j it once ran before the finish and failed on the missing file).
$(FLOW_DIR)/checks/clock_skew.txt: $(FLOW_DIR)/9_cts_repair.odb $(FLOW_DIR)/12_final.odb flow/checks/clock_skew.py
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/clock_skew.py $(FLOW_DIR)/9_cts_repair_clock_pins.txt $(FLOW_DIR)/12_final_clock_pins.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_DIR)/checks/hold_area.txt: $(FLOW_DIR)/12_final.odb flow/checks/hold_area.py
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/hold_area.py $(FLOW_DIR)/12_final.odb > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_DIR)/checks/utilization.txt: $(FLOW_DIR)/12_final.odb flow/checks/utilization.py flow/checks/floorplan_check.py
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/utilization.py $(FLOW_DIR)/12_final.odb > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_DIR)/checks/scan_shift.txt: $(FLOW_DIR)/12_final.odb flow/checks/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/scan_shift.py $(FLOW_DIR)/final.v $(FLOW_DIR)/7_scan_chains.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_DIR)/checks/reset_outputs.txt: $(FLOW_DIR)/12_final.odb flow/checks/reset_outputs.py
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/reset_outputs.py $(FLOW_DIR)/final.v > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# The base's spares are all unused, and unloaded_cells exempts exactly those that spare_cells lists.
$(FLOW_DIR)/checks/spare_cells.txt: $(FLOW_DIR)/12_final.odb flow/scripts/spare_listing.py flow/checks/spare_cells.py
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/spare_listing.py $(FLOW_DIR)/12_final.odb $(FLOW_DIR)/12_final_spares.txt \
	  > $(FLOW_DIR)/logs/12_final_spares.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/12_final_spares.log; exit 1; }
	$(PYTHON) flow/checks/spare_cells.py $(FLOW_DIR)/12_final_spares.txt --unused-out $(FLOW_DIR)/12_final_spares_unused.txt \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_DIR)/checks/unloaded_cells.txt: $(FLOW_DIR)/checks/spare_cells.txt flow/scripts/output_loads.py flow/checks/unloaded_cells.py
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@rm -f $(FLOW_DIR)/12_final_output_loads.txt
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/output_loads.py $(FLOW_DIR)/12_final.odb $(FLOW_DIR)/12_final_output_loads.txt \
	  > $(FLOW_DIR)/logs/12_final_output_loads.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/12_final_output_loads.log; exit 1; }
	$(PYTHON) flow/checks/unloaded_cells.py $(FLOW_DIR)/12_final_output_loads.txt --spares $(FLOW_DIR)/12_final_spares_unused.txt \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/12_final.odb flow/scripts/picture.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/picture.py $< $@ > $(FLOW_DIR)/logs/final_picture.log 2>&1
	convert $@ -resize 800x -colors 64 $@

flow-eco: $(FLOW_DIR)/$(FINISH_FROM).odb

.PHONY: flow-stitch flow-cts flow-route flow-eco flow-finish flow-gds flow-backend-checks flow-backend-times
flow-stitch: $(FLOW_DIR)/7_stitch.odb
flow-cts: $(FLOW_DIR)/9_cts_repair.odb
flow-route: $(FLOW_DIR)/11_route.odb
flow-finish: $(FLOW_DIR)/12_final.odb
flow-gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
flow-backend-checks: $(foreach check,$(BACKEND_CHECKS),$(FLOW_DIR)/checks/$(check).txt)

flow-backend-times:
	@for stage in 7_stitch 8_cts 9_cts_repair 10_groute 11_route 11_extract 11_eco 11_extract2 11_eco2 11_extract3 11_sram_clock 11_eco3 11_extract4 11_eco4 12_final 12_extract 12_report 13_gds; do \
	  test -f $(FLOW_DIR)/logs/$$stage.time && printf '%-14s %8s s\n' $$stage "$$(tail -1 $(FLOW_DIR)/logs/$$stage.time)"; \
	done; true
