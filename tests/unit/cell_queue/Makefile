ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_queue
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEED ?= 1

SOURCES := \
  $(RTL)/kr_sync2.sv \
  $(RTL)/kr_reset_sync.sv \
  $(RTL)/kr_sram_2p.sv \
  $(RTL)/kr_tunnel_demux.sv \
  $(RTL)/kr_cell_queue.sv \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(ROOT)/tests/unit/cell_queue/tb_cell_queue.sv

.PHONY: run clean

run:
	mkdir -p $(BUILD)
	timeout 900 verilator --binary --timing --assert -Wno-fatal --threads 1 -j 4 \
	  -DFUNCTIONAL -I$(SRAM_MODELS) --top-module tb_cell_queue \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1
	timeout 600 $(BUILD)/obj/Vtb_cell_queue +seed=$(SEED) | tee $(BUILD)/run.log
	grep -q "BENCH PASS" $(BUILD)/run.log || (echo "BENCH FAIL"; exit 1)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/run.log $(BUILD)/verilator.log
