Route-09: revision A at commit d209a34, setup missed after the third ECO round
==============================================================================

The first make of release 1.1: ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean
checkout of commit d209a34 with an empty build folder, started at 20:55:10 on 2026-12-22.
The flow reached the GDS at about 22:20 with one setup miss of -3.92 ns, so the make was
stopped during revision B's ECO and revision A's sign-off run. Nothing was recorded from it.

What changed against route-08
-----------------------------

The scan stitch stage now removes the cells that it leaves without a load. It removed the ten
sg13g2_buf_1 of route-08 and moved no other cell::

   STITCH: load_slew11022 (sg13g2_buf_1) drives nothing and is removed
   STITCH: 10 unloaded cells removed

Synthesis and placement are unchanged (1_synth.v and 5_place.odb have route-08's md5). From
the clock tree on, every stage differs a little, since the legalizer of the tree places its
buffers into the freed sites. A trial in another folder with 4 routing threads gave the same
databases, to the md5 of 11_route.odb and 11_eco4.odb.

Stages
------

==================  ========  ======================================================================
Stage               Time (s)  Result
==================  ========  ======================================================================
1_synth             44        the netlist of route-08
5_place             205
6_repair            446
7_stitch            60        ten unloaded buffers removed
8_cts               216
9_cts_repair        221       setup slow -0.01 ns at one endpoint (route-08: +0.01 ns)
10_groute           374
11_route            617       setup slow -0.12 ns (route-08: -0.26 ns)
11_eco              808       ECO round 1, setup +0.13 ns
11_eco2             320       ECO round 2
11_sram_clock, eco3 609       setup +0.08 ns, hold -0.02 ns at the fast corner
11_eco4             594       ECO round 3: setup -3.92 ns
12_final to 13_gds  161
==================  ========  ======================================================================

Cause
-----

The third ECO round added 12 cells and moved 192, and routed 333 nets again. Its incremental
global route ended with congestion::

   ECO: 12 cells added, 192 resized or moved, 333 nets to route again
   [WARNING GRT-0115] Global routing finished with congestion.

Two fanout buffers of net u_queue_e1._502_ had moved by 1.9 and 3.8 um, and the rerouted net
grew from 108.5 to 450.9 um. Its driver, u_queue_e1._896_ (sg13g2_nand3_1), then drove
0.114 pF with a slew of 1.546 ns, and the path from u_queue_v2.rd_cell_avail to
u_queue_e1.rd_cell_avail missed setup::

   2    0.114    1.546    1.314    7.630 v u_queue_e1._896_/Y (sg13g2_nand3_1)
   ...
                                    -3.924   slack (VIOLATED)

=====================================  ==================  ==================
Figure                                 11_eco3             12_final
=====================================  ==================  ==================
Setup, slow                            +0.08 ns            -3.92 ns (1 endpoint)
Hold, slow / fast                      -0.03 / -0.02 ns    +0.09 / +0.05 ns
Length of u_queue_e1._502_             108.5 um            450.9 um
=====================================  ==================  ==================

Revision B's exposure (``12_final_revision_b.txt``): 420 pins over 1.0 ns at the slow corner,
0 endpoints with hold slack under +0.020 ns at either corner.

Own checks on the final database, run by the make before it was stopped, all PASS: skew
(hclk 0.378 ns slow), hold buffers 867 cells (1.22%), utilization, outline and pin sides,
feed points, scan shift through 8 chains of 7,732 flops, four-state reset, and the new
unloaded-cell check (0 of 71,130 instances with outputs drive nothing).

Trials
------

Both trials ran on copies of this build's databases.

- A fourth step after the third round, which put one sg13g2_buf_8 beside each driver on a
  failing path whose slew was over 0.75 ns, buffered u_queue_e1._896_, _913_ and _914_. Setup
  at the slow corner improved from -3.92 to -1.72 ns only, on the same endpoint through other
  nets of u_queue_e1 that the third round had moved and routed again. The step was dropped.
- The third round again on 11_eco3, with every cell that keeps its master held FIRM while the
  hold buffers are legalized::

     ECO: 12 cells added, 2 resized or moved, 29 nets to route again

  Extracted, it reads setup +0.16 ns at the slow corner and hold +0.08 / +0.05 ns at the slow
  and fast corners, with no congestion warning.

Fix
---

The third ECO round holds every cell that keeps its master in place while it legalizes
(ECO_ROUND3_HOLD_PLACED in flow/backend.mk). The first two rounds are left as they were.
Release 1.1 is built with this change (record route-10).
