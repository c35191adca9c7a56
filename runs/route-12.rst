Route-12: the base layers built again with the leaf trim ahead of the leaf buffer
================================================================================

The base of revision A, built by ``make -k flow-gds flow-backend-checks`` at commit 5a7332c
from an empty flow folder, started at 08:24 on 2026-12-23 and ended after 5,181 s. Its
figures are the flow's own reports. The base is not signed off itself; revision A is the base
with change CR-1 in metal (record metal-03).

Cause of route-11's clock skew
------------------------------

Route-11's tree builder left the tx_clk registers of u_queue_v0 0.25 ns late behind a long
wire buffer, so the tree's skew trim delayed 87 gated branches and 128 leaf nets to match.
The trim put its chain of sg13g2_buf_2 after each leaf's own sg13g2_buf_16, so one buf_2
drove every register of the leaf. The first ECO round then found 143 clock pins over
ECO_CLOCK_SLEW and gave each a buffer, which made those registers the latest, and round 2
trimmed 157 more leaves on that. The trim now puts a leaf's chain in front of the leaf's own
buffer, which keeps driving its registers. The tree stage on route-11's placement with the
change trimmed the same branches, and the rounds of route-12 then did far less:

=====================================  ======================  ======================
Figure                                 route-11                route-12
=====================================  ======================  ======================
ECO round 1 clock trim                 21 leaves, 25 buffers   31 leaves, 32 buffers
ECO round 1 clock pins buffered        143                     4
ECO round 2 clock trim                 157 leaves, 296 buffers 3 leaves, 3 buffers
ECO round 2 clock pins buffered        35                      0
tx_clk skew, slow (clock_skew.py)      0.609 ns (FAIL)         0.563 ns
rx_clk / hclk skew, slow               (file not written)      0.440 / 0.367 ns
=====================================  ======================  ======================

Against route-10 and route-11
-----------------------------

Synthesis gives route-11's (and so route-10's) netlist byte for byte.

==================================  ==============  ==============  ==============
Figure                              route-10        route-11        route-12
==================================  ==============  ==============  ==============
Global route, total use, overflow   24.09%, 0       24.19%, 0       24.20%, 0
Global route, Metal2 / Metal3 use   43.22 / 43.59%  43.61 / 43.55%  43.55 / 43.82%
Global route wire length            6,118,142 um    6,149,613 um    6,152,385 um
ECO round 1, added / moved          36 / 79         239 / 5         116 / 8
ECO round 2, added / moved          4 / 14          393 / 0         11 / 0
ECO round 3, added / moved          12 / 2          45 / 3          3 / 0
SRAM clock stage, added / moved     32 / 390        44 / 397        21 / 134
Final setup slow                    +0.16 ns        +0.16 ns        +0.14 ns
Final hold slow / fast              +0.08 / +0.05   +0.05 / +0.01   +0.09 / +0.05 ns
ACS loops (u_viterbi_a / _b)        +0.38 / +0.45   +0.40 / +0.16   +0.14 / +0.32 ns
Hold buffers                        1.22%           1.20%           1.15%
Utilization                         52.15%          52.74%          52.57%
Revision B's exposure, pins > 1 ns  376             466             466
==================================  ==============  ==============  ==============

The tx channel's net u_queue_e1._502_, which route-09's third round took from 108.5 to
450.9 um, measures 44.0 um of wire centre line in route-12's final database, against 50.8 um
by the same measure in route-11's.

Own checks
----------

All of the base's own checks pass: clock skew, hold buffers (832 cells, 1.15%), utilization
52.57%, outline and pin sides, scan shift, four-state reset, and::

   PASS spare kinds: 1898 spares in 125 clusters, 15 of the 15 kinds
   PASS spare area: 20860 um2, 1.76% of 1182675 um2 of standard cells, limit 2%
   PASS reach sg13g2_inv_1: 135.9 um from wire14624, limit 150 um
   PASS reach sg13g2_sdfrbp_1: 271.3 um from u_queue_e0.u_ram.g_512x32.u_macro_1020, limit 300 um
   PASS unloaded cells: 0 of 73263 instances with outputs drive nothing, 1324 unused spares exempt

Stage times
-----------

==============  ========  ==============  ========
Stage           Time (s)  Stage           Time (s)
==============  ========  ==============  ========
1_synth         43        11_route        686
5_place         218       11_eco          830
6_repair        426       11_eco2         526
7_stitch        67        11_sram_clock   66
8_cts           197       11_eco3         750
9_cts_repair    216       11_eco4         348
10_groute       358       12_final        102
==============  ========  ==============  ========

After the build, commit 9a40233 changed flow/scripts/eco_route.tcl, which the SRAM clock stage
also runs, so the stamps of this build folder ask for the stages from 11_eco3 on again. The
change removes only new diodes that would take a net over a fanout of 8, and 11_eco3 added 5
diodes on 5 nets with no fanout over the limit after it, so the rebuilt stages should come out
the same. That was not run.
