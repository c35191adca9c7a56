# Metal patch of revision A, written by flow/scripts/metal_patch.py from build/metal/1_synth.v
# and the base's final netlist build/flow/final.v; 10 spares, 6 new nets, 4 pins held by tie nets
# spare_116_inv_1 (sg13g2_inv_1, 49 um from u_ahb_regs.ctrl[6]$_DFF_PN0_): D of u_ahb_regs.ctrl[6], inverted
connect spare_116_inv_1 A u_ahb_regs.ctrl_next[6]  # input
connect spare_116_inv_1 Y new:eco_cr1_ctrl_6_d  # output
connect u_ahb_regs.ctrl[6]$_DFF_PN0_ D new:eco_cr1_ctrl_6_d  # u_ahb_regs.ctrl[6] stores the inverse
# spare_117_inv_1 (sg13g2_inv_1, 145 um from u_ahb_regs.ctrl[6]$_DFF_PN0_): value of u_ahb_regs.ctrl[6] from Q
connect spare_117_inv_1 A u_ahb_regs.ctrl[6]  # input
connect spare_117_inv_1 Y new:eco_cr1_ctrl_6_q  # output
connect _13699_ A new:eco_cr1_ctrl_6_q  # functional load of u_ahb_regs.ctrl[6]
connect u_ahb_regs.u_tx_ctrl_send.data_out[6]$_DFF_P_ D new:eco_cr1_ctrl_6_q  # functional load of u_ahb_regs.ctrl[6]
# spare_123_a21oi_1 (sg13g2_a21oi_1, 69 um from u_ahb_regs.hrdata[0]$_DFF_PN0_): not (D of u_ahb_regs.hrdata[0] or the added term)
connect spare_123_a21oi_1 A1 _9914_  # input
connect spare_123_a21oi_1 A2 _2136_  # input
connect spare_123_a21oi_1 B1 _9884_  # input
connect spare_123_a21oi_1 Y new:eco_cr1_hrdata_0_n  # output
# spare_123_inv_1 (sg13g2_inv_1, 68 um from u_ahb_regs.hrdata[0]$_DFF_PN0_): new D of u_ahb_regs.hrdata[0]
connect spare_123_inv_1 A new:eco_cr1_hrdata_0_n  # input
connect spare_123_inv_1 Y new:eco_cr1_hrdata_0_d  # output
connect u_ahb_regs.hrdata[0]$_DFF_PN0_ D new:eco_cr1_hrdata_0_d  # u_ahb_regs.hrdata[0] takes the new next state
# spare_081_inv_1 (sg13g2_inv_1, 96 um from u_ahb_regs.tx_ctrl_word[6]$_DFFE_PN0P_): D of u_ahb_regs.tx_ctrl_word[6], inverted
connect spare_081_inv_1 A _8289_  # input
connect spare_081_inv_1 Y new:eco_cr1_tx_ctrl_word_6_d  # output
connect u_ahb_regs.tx_ctrl_word[6]$_DFFE_PN0P_ D new:eco_cr1_tx_ctrl_word_6_d  # u_ahb_regs.tx_ctrl_word[6] stores the inverse
# spare_082_inv_1 (sg13g2_inv_1, 113 um from u_ahb_regs.tx_ctrl_word[6]$_DFFE_PN0P_): value of u_ahb_regs.tx_ctrl_word[6] from Q
connect spare_082_inv_1 A tx_ctrl[8]  # input
connect spare_082_inv_1 Y new:eco_cr1_tx_ctrl_word_6_q  # output
connect _26995_ A0 new:eco_cr1_tx_ctrl_word_6_q  # functional load of u_ahb_regs.tx_ctrl_word[6]
connect u_scheduler.hold$_DFF_PN0_ D new:eco_cr1_tx_ctrl_word_6_q  # functional load of u_ahb_regs.tx_ctrl_word[6]
# spare_071_tiehi_2 (sg13g2_tiehi, 192 um from _25802_): holds B of _25802_ (sg13g2_nand2_1) at 1, which drives GATE of u_ahb_regs.u_rx_counters.u_send.u_data_gate.u_cell alone
connect _25802_ B spare_071_tie_2  # was net9070
# spare_082_tiehi_1 (sg13g2_tiehi, 49 um from _25790_): holds B1 of _25790_ (sg13g2_o21ai_1) at 1, which drives GATE of u_ahb_regs.u_rx_ctrl_send.u_data_gate.u_cell alone
connect _25790_ B1 spare_082_tie_1  # was net12700
# spare_116_tiehi_1 (sg13g2_tiehi, 72 um from _25873_): holds B of _25873_ (sg13g2_nand2_1) at 1, which drives GATE of u_ahb_regs.u_tx_counters.u_send.u_data_gate.u_cell alone
connect _25873_ B spare_116_tie_1  # was net9279
# spare_081_tiehi_2 (sg13g2_tiehi, 54 um from _25794_): holds B1 of _25794_ (sg13g2_o21ai_1) at 1, which drives GATE of u_ahb_regs.u_tx_ctrl_send.u_data_gate.u_cell alone
connect _25794_ B1 spare_081_tie_2  # was net12689
# u_ahb_regs.u_tx_counters.count[185]: its held wires left a patch net no legal way in an earlier routing
reroute u_ahb_regs.u_tx_counters.count[185]
# u_ahb_regs.rx_shadow[146]: its held wires left a patch net no legal way in an earlier routing
reroute u_ahb_regs.rx_shadow[146]
