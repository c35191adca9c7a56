REPO := $(abspath ../../..)
RTL_DIR ?= $(REPO)/rtl
BUILD ?= $(REPO)/build/unit_tx
SEED ?= 1
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SOURCES := \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(REPO)/tb/models/sg13g2_slgcp_1.sv \
  $(RTL_DIR)/kr_clock_gate.sv \
  $(RTL_DIR)/kr_reset_sync.sv \
  $(RTL_DIR)/kr_sram_2p.sv \
  $(RTL_DIR)/kr_scheduler.sv \
  $(RTL_DIR)/kr_rs_encoder.sv \
  $(RTL_DIR)/kr_interleaver.sv \
  $(RTL_DIR)/kr_trellis_encoder.sv \
  $(RTL_DIR)/kr_mapper.sv \
  $(RTL_DIR)/kr_backchannel_pipe.sv \
  tb_tx_path.sv

.PHONY: run clean

run: $(BUILD)/obj/Vtb_tx_path
	cd $(BUILD) && timeout 600 ./obj/Vtb_tx_path +verilator+seed+$(SEED) | tee run.log
	grep -q "^BENCH PASS" $(BUILD)/run.log

$(BUILD)/obj/Vtb_tx_path: $(SOURCES)
	mkdir -p $(BUILD)
	timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --threads 1 -j 4 \
	  -DFUNCTIONAL -I$(SRAM_MODELS) --top-module tb_tx_path -Mdir $(BUILD)/obj \
	  $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/run.log
