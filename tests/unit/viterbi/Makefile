ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/unit_viterbi
DEPTHS := 24 32 48
SEED := 1

VITERBI_RTL := $(ROOT)/rtl/kr_viterbi.sv
SOURCES := $(ROOT)/rtl/kr_branch_metric.sv \
           $(VITERBI_RTL) \
           $(ROOT)/rtl/kr_clock_gate.sv \
           $(ROOT)/tb/models/sg13g2_slgcp_1.sv \
           $(ROOT)/tests/unit/viterbi/tb_kr_viterbi.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal --threads 1 -j 4 \
                   --top-module tb_kr_viterbi

.PHONY: run clean $(DEPTHS:%=run-%)

run: $(DEPTHS:%=run-%)

$(DEPTHS:%=run-%): run-%:
	mkdir -p $(BUILD)/depth$*
	timeout 900 verilator $(VERILATOR_FLAGS) -GSURVIVOR_DEPTH=$* \
	    --Mdir $(BUILD)/depth$* -o tb_kr_viterbi $(SOURCES) > $(BUILD)/depth$*/build.log 2>&1
	timeout 600 $(BUILD)/depth$*/tb_kr_viterbi +seed=$(SEED) | tee $(BUILD)/depth$*/run.log
	grep -q "^BENCH PASS" $(BUILD)/depth$*/run.log

clean:
	rm -rf $(addprefix $(BUILD)/depth,$(DEPTHS))
