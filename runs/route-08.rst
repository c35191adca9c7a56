Route-08: revision A of release 1.0 (commit c1825ca)
====================================================

Revision A as built by ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of
commit c1825ca with an empty build folder (a link to a folder under /var/cache), started at
13:02:24 on 2026-12-22. The flow ran from synthesis to the GDS in one make and ended at
14:11:50 (1 h 9 min), 4 threads to global route and 8 for routing and the ECO rounds, with
no other build on the machine (a sign-off check of SDCs alone, on its final database in
another checkout, started in its last minute). Its sign-off runs are signoff-11 and release-a-05, and
revision B is revb-08, all in the same make (record release-1.0).

.. image:: route-08.png

Stages
------

Times from ``build/flow/logs/*.time``; results as in route-07 (record route-07), since every
database below equals that build's where compared (see Reproduction).

==================  ========  ======================================================================
Stage               Time (s)  Result
==================  ========  ======================================================================
1_synth             41        53,347 cells (7,732 flops, 128 clock gates, 11 SRAMs)
2_floorplan to      20        die 3,250.80 x 1,625.40 um, pins, grid and SRAMs
4_grid
5_place             171
6_repair            354
7_stitch            59        8 chains, 7,732 flops
8_cts               180
9_cts_repair        205       skew 0.389 / 0.453 / 0.335 ns (rx_clk, tx_clk, hclk, slow corner)
10_groute           328       no overflow, 6.12 m; Metal2 43.2%, Metal3 43.7%, Metal4 10.8%,
                              Metal5 17.0%
11_route            608
11_eco              556       ECO round 1
11_eco2             283       ECO round 2
11_sram_clock       57        buffers in front of the SRAM clock pins
11_eco3             494       routing of the SRAM clock stage's edits
11_eco4             579       ECO round 3
12_final, extract,  151       fill, SPEFs and the final report
report
13_gds              8         KLayout stream
==================  ========  ======================================================================

Extract stages (11_extract to 11_extract4) took 18 s each.

Finished layout
---------------

From ``12_final_timing.txt`` (extracted SPEFs, 5% OCV)::

   routed         setup     slow  wns     0.08  tns      0.00  failing 0
   routed         hold      slow  wns     0.13  tns      0.00  failing 0
   routed         sram hold slow  wns     0.13
   routed         setup     fast  wns     2.97  tns      0.00  failing 0
   routed         hold      fast  wns     0.05  tns      0.00  failing 0
   routed         sram hold fast  wns     0.05
   routed         acs u_viterbi_a slow  wns     0.17
   routed         acs u_viterbi_b slow  wns     0.32

Revision B's exposure (``12_final_revision_b.txt``): 358 pins over 1.0 ns at the slow corner,
0 endpoints with hold slack under +0.020 ns at either corner.

Own checks (``make signoff-a-checks`` inside the same make), all PASS:

- skew at the finish: rx_clk 0.467 ns, tx_clk 0.419 ns, hclk 0.367 ns at the slow corner
  (0.205, 0.219 and 0.154 ns at the fast corner), limit 0.6 ns; 22 SRAM clock pins on the
  trees, SRAM clocks 0.213 ns before to 0.037 ns after the rx_clk register mean and 0.222 to
  0.071 ns before the tx_clk mean
- hold buffers 845 cells, 13,799 um2, 1.19% of 1,158,952 um2 of standard cells (limit 8%)
- utilization 52.14% (52% +- 2% planned); die 3,250.80 x 1,625.40 um, aspect 2.0000; pin
  sides as planned
- scan shift through the 8 chains of 7,732 flops, 0 bits wrong; four-state reset: 68 samples
  of 7 control outputs, none unknown; feed points equal to signoff/kerrera_rdp.power.toml

Integration figures (``make integration-figures``, flow/scripts/integration_figures.py on
``12_final.odb``): outline, SRAM strips, 423 signal pins by edge and layer, the first cell
inside each pin, 21 VDD and 22 VSS TopMetal1 straps, and the back-channel segments, as the
integration notes give them. The same script on ``4_grid.odb``, which has no routed wire,
stops with ``FAIL: net bc_in_data[...] has no routed wire`` and writes no report.

Weakness found
--------------

Ten sg13g2_buf_1 cells drive no load: rebuffer13318 and load_slew11008 to load_slew11024
(every second number). After ``6_repair`` none; after ``7_stitch`` these ten, unchanged to
the final layout. The placement repair had buffered connections to scan inputs (SCD), and
the stitch stage, which reconnects every scan input by location, left the buffers' outputs
without a load. Nine of them hang on the back-channel bus's second-stage outputs. They are
legal cells in the netlist and layout (equivalence, DRC and LVS pass); they cost 73 um2
(ten cells of 7.26 um2) and their input capacitance on those nets. The stitch stage does not remove them.

Reproduction
------------

md5 of the databases of this build::

   becd8a750b9365f0db77e04327d5a322  1_synth.v
   4250a696d52d85c91e32f9cb37a97789  10_groute.odb
   9af692d0fbf4b6d6ccd52b64ae1570e3  11_route.odb
   7c6f4b3dbd0100689b0aa0995a125aff  11_eco.odb
   5216c7f05813db6612323c7dd1ce98c2  11_eco2.odb
   1ff8d86227e1ec38ce91f503f3286eb9  11_sram_clock.odb
   fc1b66b1898ba567f91224850967e41a  11_eco3.odb
   e8bb6df7bca56473b8e207dd64cfe83d  11_eco4.odb
   740b0c90355933de220218eca43abd76  12_final.odb and final.odb
   734ec18f2ec5c9b61d5ec76e033e2fcb  final.def

1_synth.v has the md5 of every synthesis since commit a269a32 (record
flow-07-reproducible-synthesis). route-07's databases were compared with a twin build by
md5 but their md5 values were not written down, so route-08 is compared with route-07 by
its figures: every figure above equals route-07's.
