Metal-08: the held-word mend in metal, trial on route-17
========================================================

A trial of revision A with change CR-1 and the held-word mend of the register crossings in
metal (record bench-mend), and of revision B's ECO on it, on 2026-12-24, before the make of
record release-1.2 (third make). Nothing here was judged by the sign-off.

Route-17: the base
------------------

``make flow-gds`` at the RTL of commit 9647c8d, from an empty build folder (15:53 to 17:30).
With HELD_RESET_OPEN=1 in SYNTH_PARAMETERS the base's synthesis equals that of commit
599ae02 byte for byte (cmp on 1_synth.v against a synthesis of 599ae02 in a folder of its
own), so the base keeps release 1.1's crossings. Its final report equals route-15's::

   routed         setup     slow  wns     0.04  tns      0.00  failing 0
   routed         hold      fast  wns     0.05  tns      0.00  failing 0
   routed         acs u_viterbi_a slow  wns     0.08
   routed         acs u_viterbi_b slow  wns      0.2

Metal-08: revision A
--------------------

metal_patch.py found the three registers of CR-1 and four clock-gate enables that lose their
reset term, and mapped the enables onto tie-high nets of spare clusters::

   u_ahb_regs.u_rx_counters.u_send.u_data_gate.u_cell/GATE: sg13g2_nand2_1 _25802_/B from net9070 to spare_071_tie_2 (spare_071_tiehi_2, 192 um)
   u_ahb_regs.u_rx_ctrl_send.u_data_gate.u_cell/GATE: sg13g2_o21ai_1 _25790_/B1 from net12700 to spare_082_tie_1 (spare_082_tiehi_1, 49 um)
   u_ahb_regs.u_tx_counters.u_send.u_data_gate.u_cell/GATE: sg13g2_nand2_1 _25873_/B from net9279 to spare_116_tie_1 (spare_116_tiehi_1, 72 um)
   u_ahb_regs.u_tx_ctrl_send.u_data_gate.u_cell/GATE: sg13g2_o21ai_1 _25794_/B1 from net12689 to spare_081_tie_2 (spare_081_tiehi_2, 54 um)
   patched final netlist against the changed synthesis: equal on 4096 vectors, seed 2

Each reset buffer net keeps 5 to 7 other loads, and each tie net at most 8. The CR-1 part of
the patch is the committed one of release 1.2's earlier makes, on the same six spares. The
first patch run stopped on a register pair that synthesis had merged under a different
name in each netlist (u_mapper.frame_count_inc and u_mapper.tx_frame); metal_patch.py now
pairs such registers by next state and reset value.

The metal ECO routed 26 patch nets again, on Metal1 to Metal4 (metal_final.txt)::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, ports_changed 0
   nets_rerouted 26, layers_outside_patch 0
   drc_in_patch_area 0, drc_on_patch_nets 0, antenna_nets 0

The scratch route reported two Metal2 spacing violations against base nets (net11677,
u_ahb_regs.hrdata[26]), which the splice's final check does not see in the result. Its
timing report equals route-15's, above.

Own checks: the spare check failed, because the four tie-high cells drive functional pins
and the used list, taken from the patch's comment lines, named only the six gates::

   FAIL used spares: spare_071_tiehi_2 (sg13g2_tiehi) is used but not named in the used list
   FAIL used spares: 10 used and 1888 unused of 1898, 6 named (build/metal/spares_used.txt)

The patch now names each tie cell in its comment line (commit 4368dae), and with that list
the same check passes (10 used, 10 named, tie nets at most 8 loads). Scan shift (8 chains,
7,732 flops, 0 bits wrong), four-state reset (68 samples, 0 unknown), unloaded cells
(0 of 73,269, 1,318 unused spares exempt) and the strict antenna check (0 of 31 rules) pass.

Revb-19: revision B on metal-08
-------------------------------

``make revb`` on metal-08 (41 min): 707 cells added (540 buffers, 104 delay cells, 63
diodes), none resized or moved; antenna rounds of the first route 36, 2 and 0 nets.
Flow report: setup +0.18 ns, hold +0.03 ns fast, ACS +0.18 / +0.19 ns, 0 pins over the slew
limit. Its own checks of changes, frozen cells, SDCs, skew (0.483, 0.574, 0.368 ns), hold
buffers (1.28%), utilization, outline, pin sides, feed points and the strict antenna check
(0 of 31 rules) pass; its spare check fails as metal-08's does, on the old used list.
