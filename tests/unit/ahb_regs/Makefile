ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_regs

SOURCES := \
  $(RTL)/kr_sync2.sv \
  $(RTL)/kr_clock_gate.sv \
  $(RTL)/kr_regs_send.sv \
  $(RTL)/kr_regs_take.sv \
  $(RTL)/kr_regs_counters.sv \
  $(RTL)/kr_regs_shadows.sv \
  $(RTL)/kr_ahb_regs.sv \
  $(ROOT)/tb/models/sg13g2_slgcp_1.sv \
  $(ROOT)/tests/unit/ahb_regs/tb_ahb_regs.sv

.PHONY: run clean

run:
	mkdir -p $(BUILD)
	timeout 600 verilator --binary --timing -Wno-fatal --threads 1 -j 4 --top-module tb_ahb_regs -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1
	timeout 600 $(BUILD)/obj/Vtb_ahb_regs | tee $(BUILD)/run.log
	grep -q "BENCH PASS" $(BUILD)/run.log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/run.log $(BUILD)/verilator.log
