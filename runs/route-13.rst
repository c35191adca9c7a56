Route-13: the base of release 1.2
=================================

The base of revision A in the release make of release 1.2 (record release-1.2): ``make -k
-j4 signoff SIGNOFF_RECORD=--record`` in a clean clone checked out at commit 7c479ab, with
build/ a link to an empty folder, started at 14:52:11 on 2026-12-23. Two later commits were
checked out in that clone while the base was still routing (42c5b62 at 15:16:47 and 21496fa
at 15:21:39); they changed only files that the base's stages do not read (the metal ECO's
final stage, revision B's repair, the Makefile's integration-figures rule and records), so
every base stage hashed the same inputs as at 7c479ab. The base's GDS was written at
16:23:48, 1 h 31 min 37 s after the start, and its own checks ended at 16:24:26.

The base equals route-12 byte for byte: the synthesized netlist (1_synth.v), the final
netlist, final.def, the final timing report and the clock-pin listing have the same SHA-256
in both build folders. Route-12's figures and its comparison with route-10 and route-11 are
therefore route-13's. The flow's final report::

   routed         setup     slow  wns     0.14  tns      0.00  failing 0
   routed         hold      slow  wns     0.09  tns      0.00  failing 0
   routed         hold      fast  wns     0.05  tns      0.00  failing 0
   routed         acs u_viterbi_a slow  wns     0.14
   routed         acs u_viterbi_b slow  wns     0.32

Stage times (s, from the stage logs' ``*.time`` files): synthesis 35, floorplan 4, scan 4,
grid 12, placement 189, repair 364, stitch 65, tree 213, tree repair 208, global route 385,
detailed route 733, ECO rounds 1 115, 636 and 818 with their extractions of about 22 each,
SRAM clock stage 89, fourth round 356, finish 88, extraction 22, report 63, GDS 9.

Own checks of the base, all passed::

   PASS build/flow/12_final_clock_pins.txt tx_clk: 2036 registers, 10 SRAM pins, insertion 2.895 to 3.457 ns (register mean 3.077), skew 0.563 ns slow, 0.224 ns fast, limit 0.6
   PASS hold buffers: 832 cells, 13586 um2, 1.15% of 1181407 um2 of standard cells, limit 8%
   PASS utilization: 52.57% of 5177427 um2 (1181407 um2 of cells, 1540599 um2 of SRAMs), planned 52% +- 2%
   PASS scan shift through 8 chains of 7732 flops
   PASS 68 samples of 7 control outputs, 0 with an unknown value
   PASS spare kinds: 1898 spares in 125 clusters, 15 of the 15 kinds
   PASS spare area: 20860 um2, 1.76% of 1182675 um2 of standard cells, limit 2%
   PASS unloaded cells: 0 of 73263 instances with outputs drive nothing, 1324 unused spares exempt

and outline, pin sides, power_sources and the spare checks of inputs, outputs and flops
(rx_clk skew 0.440 ns, hclk 0.367 ns).
