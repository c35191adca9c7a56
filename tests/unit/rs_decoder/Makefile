ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_rs
RTL_DIR ?= $(ROOT)/rtl
OBJ_DIR ?= $(BUILD)/obj
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SOURCES := \
  $(CURDIR)/tb_rs_decoder.sv \
  $(RTL_DIR)/kr_deinterleaver.sv \
  $(RTL_DIR)/kr_rs_decoder.sv \
  $(RTL_DIR)/kr_rs_syndrome.sv \
  $(RTL_DIR)/kr_rs_key_equation.sv \
  $(RTL_DIR)/kr_rs_chien.sv \
  $(RTL_DIR)/kr_gf_multiply.sv \
  $(RTL_DIR)/kr_gf_scale.sv \
  $(RTL_DIR)/kr_gf_inverse.sv \
  $(RTL_DIR)/kr_sram_2p.sv \
  $(RTL_DIR)/kr_clock_gate.sv \
  $(ROOT)/tb/models/sg13g2_slgcp_1.sv \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: run clean

run: $(OBJ_DIR)/tb_rs_decoder
	timeout 600 $(OBJ_DIR)/tb_rs_decoder

$(OBJ_DIR)/tb_rs_decoder: $(SOURCES)
	mkdir -p $(OBJ_DIR)
	timeout 900 verilator --binary --timing -Wno-fatal --threads 1 --build-jobs 4 \
	  -DFUNCTIONAL -I$(SRAM_MODELS) --top-module tb_rs_decoder \
	  -Mdir $(OBJ_DIR) -o tb_rs_decoder $(SOURCES)

clean:
	rm -rf $(OBJ_DIR)
