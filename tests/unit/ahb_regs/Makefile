ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_regs
JOBS ?= 4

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

CROSSING_SOURCES := \
  $(RTL)/kr_sync2.sv \
  $(RTL)/kr_clock_gate.sv \
  $(RTL)/kr_regs_send.sv \
  $(RTL)/kr_regs_take.sv \
  $(ROOT)/tb/models/sg13g2_slgcp_1.sv \
  $(ROOT)/tests/unit/ahb_regs/tb_transport_wire.sv \
  $(ROOT)/tests/unit/ahb_regs/tb_ctrl_crossing.sv

.PHONY: run run-regs run-crossing clean
.NOTPARALLEL:

run: run-regs run-crossing

run-regs:
	mkdir -p $(BUILD)
	timeout 600 verilator --binary --timing -Wno-fatal --threads 1 -j $(JOBS) --top-module tb_ahb_regs -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1
	timeout 600 $(BUILD)/obj/Vtb_ahb_regs | tee $(BUILD)/run.log
	grep -q "BENCH PASS" $(BUILD)/run.log

# The control-word crossings with per-bit wire delays, under hresetn pulses
run-crossing:
	mkdir -p $(BUILD)
	timeout 600 verilator --binary --timing -Wno-fatal --threads 1 -j $(JOBS) --top-module tb_ctrl_crossing -Mdir $(BUILD)/obj_crossing $(CROSSING_SOURCES) > $(BUILD)/verilator_crossing.log 2>&1
	timeout 600 $(BUILD)/obj_crossing/Vtb_ctrl_crossing | tee $(BUILD)/run_crossing.log
	grep -q "BENCH PASS" $(BUILD)/run_crossing.log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/run.log $(BUILD)/verilator.log
	rm -rf $(BUILD)/obj_crossing $(BUILD)/run_crossing.log $(BUILD)/verilator_crossing.log
