Metal-01: change CR-1 on route-11, shorted on Metal2
====================================================

The first run of ``make metal-gds`` on route-11's final database, at 06:27 on 2026-12-23,
with the patch that flow/scripts/metal_patch.py wrote (the same connections as metal-02,
without the two reroute lines). The applier moved 19 nets' pins and refused none for Metal5.
The scratch routing held every other net as special wires and routed the 19 patch nets on
Metal1 to Metal4, but it ended with 5 violations, and the final check stopped the stage::

   violation type: Short
        srcs: net:eco_cr1_hrdata_0_d net:u_ahb_regs.u_tx_counters.count\[185\]
        bbox = (1557.0200, 1543.3550) - (1557.2200, 1543.6450) on Layer Metal2
   violation type: Short
        srcs: net:eco_cr1_tx_ctrl_word_6_q net:u_ahb_regs.rx_shadow\[146\]
        bbox = (1726.9400, 1185.5150) - (1727.1400, 1185.8050) on Layer Metal2
   Error: metal_final.tcl, 313 METAL: drc_on_patch_nets is 4

With every other wire fixed, the new D net of u_ahb_regs.hrdata[0] and the new load net of
u_ahb_regs.tx_ctrl_word[6] found no legal way past one held Metal2 wire each. The fix is a
``reroute`` operation in the patch for the two nets of the base that block them
(METAL_REROUTE in flow/metal.mk), so that they are routed again with the patch's nets and
nothing else moves. Metal-02 is that run.
