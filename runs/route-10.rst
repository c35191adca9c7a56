Route-10: revision A of release 1.1 (commit 3d64ce7)
====================================================

Revision A as built by ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of
commit 3d64ce7 with an empty build folder (a link to a folder under /var/cache), started at
22:56:16 on 2026-12-22. The flow ran from synthesis to the GDS in one make and wrote the GDS at
00:12:48 (1 h 16 min), 4 threads to global route and 8 for routing and the ECO rounds, with no
other build on the machine. Its sign-off runs are signoff-13 and release-a-06, and revision B
is revb-10, all in the same make (record release-1.1).

.. image:: route-10.png

Against route-08 (release 1.0) it differs in two stages: the scan stitch removes the ten
buffers that it leaves without a load, and the third ECO round moves only the cells that it
adds or resizes (record route-09).

Stages
------

Times from ``build/flow/logs/*.time``.

==================  ========  ======================================================================
Stage               Time (s)  Result
==================  ========  ======================================================================
1_synth             42        53,347 cells, the netlist of route-08 (same md5)
2_floorplan to      22        as route-08
4_grid
5_place             186       as route-08 (same md5)
6_repair            427
7_stitch            62        8 chains, 7,732 flops; 10 unloaded buffers removed
8_cts               224
9_cts_repair        235       setup slow -0.01 ns at one endpoint
10_groute           380       6.12 m
11_route            654       setup slow -0.12 ns, hold -0.02 ns
11_eco              840       ECO round 1
11_eco2             326       ECO round 2
11_sram_clock       79        buffers in front of the SRAM clock pins
11_eco3             539       routing of the SRAM clock stage's edits
11_eco4             330       ECO round 3: 12 cells added, 2 resized, 29 nets routed again
12_final, extract,  161       fill, SPEFs and the final report
report
13_gds              8         KLayout stream
==================  ========  ======================================================================

Extract stages took 19 s each. Every database up to 11_eco3 equals route-09's, and 11_eco4
equals that of the trial on route-09's 11_eco3 (md5).

Finished layout
---------------

From ``12_final_timing.txt`` (extracted SPEFs, 5% OCV)::

   routed         setup     slow  wns     0.16  tns      0.00  failing 0
   routed         hold      slow  wns     0.08  tns      0.00  failing 0
   routed         sram hold slow  wns     0.08
   routed         setup     fast  wns     2.98  tns      0.00  failing 0
   routed         hold      fast  wns     0.05  tns      0.00  failing 0
   routed         sram hold fast  wns     0.05
   routed         acs u_viterbi_a slow  wns     0.38
   routed         acs u_viterbi_b slow  wns     0.45

=====================================  ==================  ==================
Figure                                 route-08            route-10
=====================================  ==================  ==================
Setup, slow                            +0.08 ns            +0.16 ns
Hold, slow / fast                      +0.13 / +0.05 ns    +0.08 / +0.05 ns
ACS u_viterbi_a / u_viterbi_b          +0.17 / +0.32 ns    +0.38 / +0.45 ns
Revision B exposure: pins over 1.0 ns  358                 376
Revision B exposure: hold under        0 / 0               0 / 0
+0.020 ns, slow / fast
Unloaded cells                         10                  0
=====================================  ==================  ==================

Own checks (``make signoff-a-checks`` inside the same make), all PASS:

- skew at the finish: rx_clk 0.469 ns, tx_clk 0.449 ns, hclk 0.378 ns at the slow corner
  (0.205, 0.217 and 0.154 ns at the fast corner), limit 0.6 ns; 22 SRAM clock pins on the
  trees
- hold buffers 867 cells, 14,158 um2, 1.22% of 1,159,269 um2 of standard cells (limit 8%)
- utilization 52.15% (52% +- 2% planned); die 3,250.80 x 1,625.40 um, aspect 2.0000; pin
  sides as planned
- scan shift through the 8 chains of 7,732 flops, 0 bits wrong; four-state reset: 68 samples
  of 7 control outputs, none unknown; feed points equal to signoff/kerrera_rdp.power.toml
- unloaded cells: 0 of 71,130 instances with outputs drive nothing

md5 of this build::

   becd8a750b9365f0db77e04327d5a322  1_synth.v
   85ba2c906ae2362637694d7ed7ad1423  11_eco3.odb
   74a248fc0ac077dc718e3046caad3aee  11_eco4.odb
   72e73a4d2860592469158b734a5ff584  12_final.odb and final.odb
   8dc4d9805358d7fa329d9bfad3435933  final.gds
