Route-07: revision A of release 1.0 (commit 4388a98)
====================================================

Revision A as built by ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of
commit 4388a98 with an empty build folder, started at 02:37:52 on 2026-12-22. The flow ran
from synthesis to the GDS in one make and ended at 04:02:46 (1 h 25 min), 4 threads to global
route and 8 for routing and the ECO rounds, beside a scratch build and view runs. Its sign-off
runs are signoff-07 and release-a-02, and revision B is revb-07, all in the same make.

.. image:: route-07.png

Stages
------

==================  ========  ======================================================================
Stage               Time (s)  Result
==================  ========  ======================================================================
1_synth             58        53,347 cells (7,732 flops, 128 clock gates, 11 SRAMs)
2_floorplan to      25        die 3,250.80 x 1,625.40 um, pins, grid and SRAMs as in route-03
4_grid
5_place             226       cells north 8,104, south 51,338, gap 190; 95 moved out of the fences
6_repair            452
7_stitch            64        8 chains, 7,732 flops
8_cts               232       trim: 86 gated branches with 350 buffers; register arrivals rx_clk
                              3.006 to 3.391, tx_clk 2.869 to 3.266, hclk 1.037 to 1.346 ns
9_cts_repair        254       setup +0.01 ns, hold +0.14 / +0.04 ns, ACS +0.34 / +0.26 ns
10_groute           394       no overflow, 6.12 m; Metal2 43.2%, Metal3 43.7%, Metal4 10.8%,
                              Metal5 17.0%; setup -0.14 ns (1 endpoint), ACS +0.28 / +0.30 ns
11_route            654       routed: setup -0.26 ns at u_queue_v0.rd_cell_avail (1 endpoint)
11_eco              656       round 1: trim 2 buffers, 37 cells added, 90 resized or moved,
                              276 nets routed again, 34 diodes
11_eco2             368       round 2: 1 cell; setup +0.08 ns, hold +0.13 / +0.05 ns
11_sram_clock       68        8 buffers in front of SRAM clock pins, 60 nets routed again
11_eco3             570       routing of the SRAM clock stage's edits, 2 diodes
11_eco4             757       round 3: 10 hold buffers (15 endpoints under the margin), 2 pin
                              swaps, 95 nets routed again, 1 diode
12_final, extract,  216       fill, SPEFs and the final report
report
13_gds              13        KLayout stream
==================  ========  ======================================================================

Extract stages (11_extract to 11_extract4) took 20 to 25 s each.

Finished layout
---------------

From ``12_final_timing.txt`` (extracted SPEFs, 5% OCV)::

   routed         setup     slow  wns     0.08  tns      0.00  failing 0
   routed         hold      slow  wns     0.13  tns      0.00  failing 0
   routed         hold      fast  wns     0.05  tns      0.00  failing 0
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
- scan shift through the 8 chains of 7,732 flops; four-state reset: 68 samples of 7 control
  outputs, none unknown; feed points equal to signoff/kerrera_rdp.power.toml

Reproduction
------------

A scratch checkout built the same netlist and layout before this run (record route-06). Its
databases equal route-07's by md5 at every stage compared: 10_groute, 11_route, 11_eco,
11_eco2, 11_sram_clock, 11_eco3 and 12_final (final.odb and final.def too), and KLayout's
``strmcmp`` finds the two GDS files equal (their headers hold the time of writing).
