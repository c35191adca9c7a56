# HAND-OFF VIEWS
# Each revision's views are built from its routed folder into $(VIEWS_DIR)/REVISION and read back.
# The sources are named by absolute path, so that make never runs the flow's own rules for them and
# never writes into a flow folder.
VIEWS_DIR ?= build/views
REVB_DIR ?= build/revb
VIEWS_THREADS ?= 4
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift

# Largest difference allowed between a Liberty figure at a port and the same figure timed flat
VIEWS_TOLERANCE_PS = 5

# Revision A is the base with change CR-1 in metal. Revision B, the grade-1 stepping, has SDCs of its
# own that tighten hold and transition limits.
VIEWS_a_SOURCE = $(METAL_DIR)
VIEWS_a_SPEF_STEM = 12_final
VIEWS_a_SDC_func = constraints/func.sdc
VIEWS_a_SDC_shift = constraints/shift.sdc
VIEWS_b_SOURCE = $(REVB_DIR)
VIEWS_b_SPEF_STEM ?= 12_final
VIEWS_b_SDC_func = $(or $(REVB_SDC_FUNC),eco/func.sdc)
VIEWS_b_SDC_shift = $(or $(REVB_SDC_SHIFT),eco/shift.sdc)

# CORNERS
VIEWS_LIBS_slow = $(KIT_LIB_SLOW) $(SRAM_LIB_SLOW)
VIEWS_LIBS_typ = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast = $(KIT_LIB_FAST) $(SRAM_LIB_FAST)
VIEWS_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF)
VIEWS_LAYER_MAP = $(KIT_DIR)/sg13g2.map

# Runs $(3) with its log and time as $(2) in the logs folder of revision $(1).
define views_step
	@mkdir -p $(VIEWS_DIR)/$(1)/logs $(VIEWS_DIR)/$(1)/readback
	@echo "views-$(1): $(2)"
	@/usr/bin/time -f '%e' -o $(VIEWS_DIR)/$(1)/logs/$(2).time $(3) > $(VIEWS_DIR)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -25 $(VIEWS_DIR)/$(1)/logs/$(2).log; exit 1; }
endef

VIEWS_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Liberty file of revision $(1), mode $(2) and corner $(3). The func models have no mode in their names.
views_lib = $(VIEWS_DIR)/$(1)/kerrera_rdp_$(if $(filter-out func,$(2)),$(2)_)$(3).lib

# One revision: $(1) is its name (a, b), $(2) its routed folder and $(3) the stem of its SPEFs.
define views_revision
VIEWS_$(1)_FROM = $(abspath $(2))
VIEWS_$(1)_NETLISTS = $(VIEWS_DIR)/$(1)/kerrera_rdp.v $(VIEWS_DIR)/$(1)/kerrera_rdp.timing.v $(VIEWS_DIR)/$(1)/kerrera_rdp.pg.v
VIEWS_$(1)_VIEWS = $(VIEWS_DIR)/$(1)/kerrera_rdp.gds $(VIEWS_DIR)/$(1)/kerrera_rdp.lef $$(VIEWS_$(1)_NETLISTS) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/kerrera_rdp_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_lib,$(1),$(mode),$(corner)) \
    $(VIEWS_DIR)/$(1)/kerrera_rdp_$(mode)_$(corner).sdc))
VIEWS_$(1)_READBACK = $(VIEWS_DIR)/$(1)/readback/gds.txt $(VIEWS_DIR)/$(1)/readback/netlist.txt \
  $(VIEWS_DIR)/$(1)/readback/pg.txt \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/readback/liberty_vs_flat_$(mode).txt \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/readback/harness_$(mode)_$(corner).txt \
      $(VIEWS_DIR)/$(1)/readback/sdc_$(mode)_$(corner).txt))

# GDS
$(VIEWS_DIR)/$(1)/kerrera_rdp.gds: $$(VIEWS_$(1)_FROM)/final.gds
	$$(call views_step,$(1),gds,cp $$< $$@)

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/$(1)/kerrera_rdp.lef $$(VIEWS_$(1)_NETLISTS) $(VIEWS_DIR)/$(1)/readback/instances.txt &: \
  $$(VIEWS_$(1)_FROM)/final.odb flow/scripts/views_abstract.tcl
	$$(call views_step,$(1),abstract,env VIEWS_ODB=$$< VIEWS_DIR=$$(@D) VIEWS_THREADS=$(VIEWS_THREADS) \
	  $$(VIEWS_OPENROAD) flow/scripts/views_abstract.tcl)
	@grep '^VIEWS:' $(VIEWS_DIR)/$(1)/logs/abstract.log

# READBACK
$(VIEWS_DIR)/$(1)/readback/gds.txt: $(VIEWS_DIR)/$(1)/kerrera_rdp.gds $(VIEWS_DIR)/$(1)/kerrera_rdp.lef flow/scripts/views_gds.py
	$$(call views_step,$(1),readback_gds,$(PYTHON_EXE) flow/scripts/views_gds.py $$< $(VIEWS_DIR)/$(1)/kerrera_rdp.lef $(VIEWS_LAYER_MAP))
	@cp $(VIEWS_DIR)/$(1)/logs/readback_gds.log $$@
	@tail -1 $$@

$(VIEWS_DIR)/$(1)/readback/harness.v: $(VIEWS_DIR)/$(1)/kerrera_rdp.v flow/scripts/views_harness.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/views_harness.py $$< --out $$@

$(VIEWS_DIR)/$(1)/readback/netlist.txt: $(VIEWS_DIR)/$(1)/kerrera_rdp.v $(VIEWS_DIR)/$(1)/readback/harness.v \
  $(VIEWS_DIR)/$(1)/readback/instances.txt flow/scripts/views_netlist.tcl
	$$(call views_step,$(1),readback_netlist,env VIEWS_NETLIST=$$< VIEWS_HARNESS=$(VIEWS_DIR)/$(1)/readback/harness.v \
	  VIEWS_INSTANCES=$$$$(cat $(VIEWS_DIR)/$(1)/readback/instances.txt) VIEWS_THREADS=$(VIEWS_THREADS) \
	  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(VIEWS_LIBS_slow)" $$(VIEWS_OPENROAD) flow/scripts/views_netlist.tcl)
	@grep -E '^(VIEWS|FAIL)' $(VIEWS_DIR)/$(1)/logs/readback_netlist.log | tee $$@

# The physical netlist is read by yosys against models of every LEF macro with its supply pins,
# written into the build folder, and compared instance by instance with the logical netlist.
$(VIEWS_DIR)/$(1)/readback/pg.txt: $(VIEWS_DIR)/$(1)/kerrera_rdp.pg.v $(VIEWS_DIR)/$(1)/kerrera_rdp.v flow/scripts/views_pg.py
	$$(call views_step,$(1),readback_pg,$(PYTHON) flow/scripts/views_pg.py $$< --logical $(VIEWS_DIR)/$(1)/kerrera_rdp.v \
	  --lef $(VIEWS_LEFS) --work $(VIEWS_DIR)/$(1)/readback/pg)
	@grep -E '^(VIEWS|FAIL)' $(VIEWS_DIR)/$(1)/logs/readback_pg.log | tee $$@

.PHONY: views-$(1) views-$(1)-times
views-$(1): $$(VIEWS_$(1)_VIEWS) $$(VIEWS_$(1)_READBACK)
	@echo "views-$(1): $$(words $$(VIEWS_$(1)_VIEWS)) views in $(VIEWS_DIR)/$(1), read back"
	@for mode in $(VIEWS_MODES); do \
	  report=$(VIEWS_DIR)/$(1)/readback/liberty_vs_flat_$$$$mode.txt; \
	  echo "views-$(1): $$$$mode Liberty against flat timing, $$$$(grep '^largest' $$$$report), $$$$(tail -1 $$$$report)"; \
	done
	@sed -n 's/^VIEWS: \(.*instances.*\)/views-$(1): pg.v, \1/p' $(VIEWS_DIR)/$(1)/readback/pg.txt

views-$(1)-times:
	@for file in $(VIEWS_DIR)/$(1)/logs/*.time; do \
	  printf '%-22s %8s s\n' $$$$(basename $$$$file .time) "$$$$(tail -1 $$$$file)"; \
	done; true
endef

# One corner: $(1) revision, $(2) SPEF stem, $(3) corner.
define views_corner
$(VIEWS_DIR)/$(1)/kerrera_rdp_$(3).spef: $$(VIEWS_$(1)_FROM)/$(2)_$(3).spef
	$$(call views_step,$(1),spef_$(3),cp $$< $$@)
endef

# One mode: $(1) revision, $(2) mode. The model SDC has the mode's clocks, case analysis and load
# only, so both revisions share it.
define views_mode
$(VIEWS_DIR)/$(1)/readback/model_$(2).sdc: constraints/$(2).sdc constraints/common.sdc flow/scripts/views_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/scripts/views_sdc.py --model --mode-sdc constraints/$(2).sdc --common constraints/common.sdc --out $$@

$(VIEWS_DIR)/$(1)/readback/liberty_vs_flat_$(2).txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/readback/flat_$(2)_$(corner).txt \
  $(VIEWS_DIR)/$(1)/readback/harness_$(2)_$(corner).txt) flow/scripts/views_compare.py
	$(PYTHON) flow/scripts/views_compare.py --mode $(2) --tolerance-ps $(VIEWS_TOLERANCE_PS) --out $$@ \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $$(@D)/flat_$(2)_$(corner).txt $$(@D)/harness_$(2)_$(corner).ports)
endef

# One mode at one corner: $(1) revision, $(2) corner, $(3) mode.
define views_model
# The Liberty model, and the mean clock arrivals that the hand-off SDCs take
$(call views_lib,$(1),$(3),$(2)) $(VIEWS_DIR)/$(1)/readback/arrivals_$(3)_$(2).txt &: $$(VIEWS_$(1)_FROM)/final.odb \
  $(VIEWS_DIR)/$(1)/kerrera_rdp_$(2).spef $(VIEWS_DIR)/$(1)/readback/model_$(3).sdc $(VIEWS_$(1)_SDC_$(3)) \
  flow/scripts/views_model.tcl
	$$(call views_step,$(1),model_$(3)_$(2),env VIEWS_ODB=$$< VIEWS_SPEF=$(VIEWS_DIR)/$(1)/kerrera_rdp_$(2).spef \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(2))" VIEWS_LIB=$(call views_lib,$(1),$(3),$(2)) \
	  VIEWS_MODEL_SDC=$(VIEWS_DIR)/$(1)/readback/model_$(3).sdc VIEWS_SIGNOFF_SDC=$(VIEWS_$(1)_SDC_$(3)) \
	  VIEWS_ARRIVALS=$(VIEWS_DIR)/$(1)/readback/arrivals_$(3)_$(2).txt VIEWS_THREADS=$(VIEWS_THREADS) \
	  $$(VIEWS_OPENROAD) flow/scripts/views_model.tcl)
	@sed 's/^/$(3) $(2): /' $(VIEWS_DIR)/$(1)/readback/arrivals_$(3)_$(2).txt

# Flat timing and annotation of the timing netlist with the SPEF
$(VIEWS_DIR)/$(1)/readback/flat_$(3)_$(2).txt: $(VIEWS_DIR)/$(1)/kerrera_rdp.timing.v $(VIEWS_DIR)/$(1)/kerrera_rdp_$(2).spef \
  $(VIEWS_DIR)/$(1)/readback/model_$(3).sdc flow/scripts/views_flat.tcl flow/scripts/views_ports.tcl
	$$(call views_step,$(1),flat_$(3)_$(2),env VIEWS_NETLIST=$$< VIEWS_SPEF=$(VIEWS_DIR)/$(1)/kerrera_rdp_$(2).spef \
	  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(VIEWS_LIBS_$(2))" VIEWS_MODEL_SDC=$(VIEWS_DIR)/$(1)/readback/model_$(3).sdc \
	  VIEWS_ANNOTATION=$(VIEWS_DIR)/$(1)/readback/annotation_$(3)_$(2).txt VIEWS_PORTS=$$@ VIEWS_THREADS=$(VIEWS_THREADS) \
	  $$(VIEWS_OPENROAD) flow/scripts/views_flat.tcl)
	@head -1 $(VIEWS_DIR)/$(1)/readback/annotation_$(3)_$(2).txt

# The abstract and the model linked as one instance, and their port timing
$(VIEWS_DIR)/$(1)/readback/harness_$(3)_$(2).txt: $(VIEWS_DIR)/$(1)/kerrera_rdp.lef $(call views_lib,$(1),$(3),$(2)) \
  $(VIEWS_DIR)/$(1)/readback/harness.v $(VIEWS_DIR)/$(1)/readback/model_$(3).sdc flow/scripts/views_harness.tcl flow/scripts/views_ports.tcl
	$$(call views_step,$(1),readback_harness_$(3)_$(2),env VIEWS_TECH_LEF=$(KIT_TECH_LEF) VIEWS_LEF=$$< \
	  VIEWS_LIB=$(call views_lib,$(1),$(3),$(2)) VIEWS_HARNESS=$(VIEWS_DIR)/$(1)/readback/harness.v \
	  VIEWS_MODEL_SDC=$(VIEWS_DIR)/$(1)/readback/model_$(3).sdc VIEWS_PORTS=$(VIEWS_DIR)/$(1)/readback/harness_$(3)_$(2).ports \
	  $$(VIEWS_OPENROAD) flow/scripts/views_harness.tcl)
	@grep -E '^(VIEWS|FAIL)' $(VIEWS_DIR)/$(1)/logs/readback_harness_$(3)_$(2).log | tee $$@
endef

# One hand-off SDC and its readback: $(1) revision, $(2) corner, $(3) mode.
define views_sdc
$(VIEWS_DIR)/$(1)/kerrera_rdp_$(3)_$(2).sdc: $(VIEWS_DIR)/$(1)/readback/arrivals_$(3)_$(2).txt constraints/$(3).sdc \
  constraints/common.sdc $(VIEWS_$(1)_SDC_$(3)) flow/scripts/views_sdc.py
	$(PYTHON) flow/scripts/views_sdc.py --mode $(3) --corner $(2) --mode-sdc constraints/$(3).sdc \
	  --common constraints/common.sdc --arrivals $$< --revision-sdc $(VIEWS_$(1)_SDC_$(3)) \
	  --source "$(VIEWS_$(1)_SOURCE)/final.odb with its $(2) SPEF" --out $$@

$(VIEWS_DIR)/$(1)/readback/sdc_$(3)_$(2).txt: $(VIEWS_DIR)/$(1)/kerrera_rdp_$(3)_$(2).sdc $(VIEWS_DIR)/$(1)/kerrera_rdp.timing.v \
  $(VIEWS_DIR)/$(1)/kerrera_rdp_$(2).spef flow/scripts/views_sdc_check.tcl
	$$(call views_step,$(1),readback_sdc_$(3)_$(2),env VIEWS_SDC=$$< VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/kerrera_rdp.timing.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(1)/kerrera_rdp_$(2).spef VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
	  VIEWS_THREADS=$(VIEWS_THREADS) $$(VIEWS_OPENROAD) flow/scripts/views_sdc_check.tcl)
	@grep -E '^(VIEWS|FAIL|worst)' $(VIEWS_DIR)/$(1)/logs/readback_sdc_$(3)_$(2).log | tee $$@
endef

$(foreach revision,a b,\
  $(eval $(call views_revision,$(revision),$(VIEWS_$(revision)_SOURCE),$(VIEWS_$(revision)_SPEF_STEM)))\
  $(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(revision),$(mode))))\
  $(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_corner,$(revision),$(VIEWS_$(revision)_SPEF_STEM),$(corner)))\
    $(foreach mode,$(VIEWS_MODES),\
      $(eval $(call views_model,$(revision),$(corner),$(mode)))\
      $(eval $(call views_sdc,$(revision),$(corner),$(mode))))))

.PHONY: views views-clean
views: views-a views-b

views-clean:
	rm -rf $(VIEWS_DIR)

# OWN CHECKS ON BAD INPUTS
# Each check of the views passes on a good case in tests/cases/views and fails on a bad one with
# the message given. The small block kr_views_case stands in for the layout. The compare case
# holds figures from the fast corner of route-02: flat, and from a Liberty model written with the
# slow and fast corners in one session, which carries the slow clock-to-output.
VIEWS_CASES = tests/cases/views
VIEWS_CASE_OUT = $(VIEWS_DIR)/cases
views_comma := ,

# $(1) name, $(2) command on the good case, $(3) on the bad case, $(4) a line that the failure prints
define views_case
	@echo "== $(1): good case"
	@$(2) > $(VIEWS_CASE_OUT)/$(1).good.log 2>&1 || \
	  { tail -20 $(VIEWS_CASE_OUT)/$(1).good.log; echo "== $(1) fails on its good case"; exit 1; }
	@echo "== $(1): bad case"
	@if $(3) > $(VIEWS_CASE_OUT)/$(1).bad.log 2>&1; then \
	  tail -20 $(VIEWS_CASE_OUT)/$(1).bad.log; echo "== $(1) passes its bad case"; exit 1; fi
	@grep -E '$(strip $(4))' $(VIEWS_CASE_OUT)/$(1).bad.log || \
	  { tail -20 $(VIEWS_CASE_OUT)/$(1).bad.log; echo "== $(1) failed without '$(strip $(4))'"; exit 1; }
endef

VIEWS_CASE_ENV = VIEWS_TOP=kr_views_case VIEWS_THREADS=1 VIEWS_TECH_LEF=$(KIT_TECH_LEF) \
  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_HARNESS=$(VIEWS_CASE_OUT)/harness.v

.PHONY: views-cases
views-cases:
	@mkdir -p $(VIEWS_CASE_OUT)
	@$(PYTHON) flow/scripts/views_harness.py $(VIEWS_CASES)/case.v --module kr_views_case --out $(VIEWS_CASE_OUT)/harness.v
	$(call views_case,gds_pins,\
	  $(PYTHON_EXE) flow/scripts/views_gds.py $(VIEWS_CASES)/case.gds2text $(VIEWS_CASES)/case.lef $(VIEWS_LAYER_MAP) --top kr_views_case,\
	  $(PYTHON_EXE) flow/scripts/views_gds.py $(VIEWS_CASES)/case_bad.gds2text $(VIEWS_CASES)/case.lef $(VIEWS_LAYER_MAP) --top kr_views_case,\
	  ^FAIL a is labelled at Metal2)
	$(call views_case,gds_obstructions,\
	  $(PYTHON_EXE) flow/scripts/views_gds.py $(VIEWS_CASES)/case.gds2text $(VIEWS_CASES)/case.lef $(VIEWS_LAYER_MAP) --top kr_views_case,\
	  $(PYTHON_EXE) flow/scripts/views_gds.py $(VIEWS_CASES)/case_bad.gds2text $(VIEWS_CASES)/case.lef $(VIEWS_LAYER_MAP) --top kr_views_case,\
	  ^FAIL Metal4 is drawn .* but the abstract has no obstruction)
	$(call views_case,harness,\
	  env $(VIEWS_CASE_ENV) VIEWS_LEF=$(VIEWS_CASES)/case.lef VIEWS_LIB=$(VIEWS_CASES)/case.lib $(VIEWS_OPENROAD) flow/scripts/views_harness.tcl,\
	  env $(VIEWS_CASE_ENV) VIEWS_LEF=$(VIEWS_CASES)/case.lef VIEWS_LIB=$(VIEWS_CASES)/case_bad.lib $(VIEWS_OPENROAD) flow/scripts/views_harness.tcl,\
	  ^FAIL a is in the abstract only)
	$(call views_case,netlist,\
	  env $(VIEWS_CASE_ENV) VIEWS_NETLIST=$(VIEWS_CASES)/case.v VIEWS_INSTANCES=4 $(VIEWS_OPENROAD) flow/scripts/views_netlist.tcl,\
	  env $(VIEWS_CASE_ENV) VIEWS_NETLIST=$(VIEWS_CASES)/case_fill.v VIEWS_INSTANCES=4 $(VIEWS_OPENROAD) flow/scripts/views_netlist.tcl,\
	  ^FAIL .*sg13g2_fill_8$(views_comma) a physical cell)
	$(call views_case,annotation,\
	  env $(VIEWS_CASE_ENV) VIEWS_NETLIST=$(VIEWS_CASES)/case.v VIEWS_SPEF=$(VIEWS_CASES)/case.spef \
	    VIEWS_ANNOTATION=$(VIEWS_CASE_OUT)/annotation_good.txt $(VIEWS_OPENROAD) flow/scripts/views_flat.tcl,\
	  env $(VIEWS_CASE_ENV) VIEWS_NETLIST=$(VIEWS_CASES)/case.v VIEWS_SPEF=$(VIEWS_CASES)/case_missing_net.spef \
	    VIEWS_ANNOTATION=$(VIEWS_CASE_OUT)/annotation_bad.txt $(VIEWS_OPENROAD) flow/scripts/views_flat.tcl,\
	  unannotated with 1 loads: u_in/X)
	$(call views_case,sdc_arrival,\
	  env $(VIEWS_CASE_ENV) VIEWS_NETLIST=$(VIEWS_CASES)/case.v VIEWS_SPEF=$(VIEWS_CASES)/case.spef \
	    VIEWS_SDC=$(VIEWS_CASES)/case.sdc $(VIEWS_OPENROAD) flow/scripts/views_sdc_check.tcl,\
	  env $(VIEWS_CASE_ENV) VIEWS_NETLIST=$(VIEWS_CASES)/case.v VIEWS_SPEF=$(VIEWS_CASES)/case.spef \
	    VIEWS_SDC=$(VIEWS_CASES)/case_bad_arrival.sdc $(VIEWS_OPENROAD) flow/scripts/views_sdc_check.tcl,\
	  ^FAIL clk written 0.500)
	$(call views_case,sdc_revision,\
	  $(PYTHON) flow/scripts/views_sdc.py --mode func --corner slow --mode-sdc constraints/func.sdc \
	    --common constraints/common.sdc --arrivals $(VIEWS_CASES)/arrivals.txt --revision-sdc eco/func.sdc \
	    --out $(VIEWS_CASE_OUT)/revision_good.sdc,\
	  $(PYTHON) flow/scripts/views_sdc.py --mode func --corner slow --mode-sdc constraints/func.sdc \
	    --common constraints/common.sdc --arrivals $(VIEWS_CASES)/arrivals.txt --revision-sdc $(VIEWS_CASES)/revision_loose.sdc \
	    --out $(VIEWS_CASE_OUT)/revision_bad.sdc,\
	  unread line .*set_clock_uncertainty -setup)
	$(call views_case,liberty_vs_flat,\
	  $(PYTHON) flow/scripts/views_compare.py --tolerance-ps $(VIEWS_TOLERANCE_PS) --out $(VIEWS_CASE_OUT)/compare_good.txt \
	    --corner fast $(VIEWS_CASES)/flat_fast.txt $(VIEWS_CASES)/flat_fast.txt,\
	  $(PYTHON) flow/scripts/views_compare.py --tolerance-ps $(VIEWS_TOLERANCE_PS) --out $(VIEWS_CASE_OUT)/compare_bad.txt \
	    --corner fast $(VIEWS_CASES)/flat_fast.txt $(VIEWS_CASES)/model_fast_two_corners.txt,\
	  ^FAIL fast: output tx_valid tx_clk max differs)
	$(call views_case,pg_supply_tied,\
	  $(PYTHON) flow/scripts/views_pg.py $(VIEWS_CASES)/case.pg.v --logical $(VIEWS_CASES)/case.v --top kr_views_case \
	    --lef $(KIT_CELL_LEF) --work $(VIEWS_CASE_OUT)/pg_good,\
	  $(PYTHON) flow/scripts/views_pg.py $(VIEWS_CASES)/case_pg_vdd_on_vss.v --logical $(VIEWS_CASES)/case.v --top kr_views_case \
	    --lef $(KIT_CELL_LEF) --work $(VIEWS_CASE_OUT)/pg_tied,\
	  ^FAIL u_out .sg13g2_buf_1.: VDD is on VSS)
	$(call views_case,pg_supply_open,\
	  $(PYTHON) flow/scripts/views_pg.py $(VIEWS_CASES)/case.pg.v --logical $(VIEWS_CASES)/case.v --top kr_views_case \
	    --lef $(KIT_CELL_LEF) --work $(VIEWS_CASE_OUT)/pg_good,\
	  $(PYTHON) flow/scripts/views_pg.py $(VIEWS_CASES)/case_pg_vdd_open.v --logical $(VIEWS_CASES)/case.v --top kr_views_case \
	    --lef $(KIT_CELL_LEF) --work $(VIEWS_CASE_OUT)/pg_open,\
	  ^FAIL FILLER_0_0 .sg13g2_fill_2.: VDD is unconnected)
	@echo "views-cases: every check passed its good case and failed its bad one"
