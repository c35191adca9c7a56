Route-06: revision A with the reproducible synthesis (commit a269a32)
=====================================================================

``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of commit a269a32 with an
empty build folder, from 01:54:51 on 2026-12-22: the first build with the sorted synthesis
(record flow-07-reproducible-synthesis). It was stopped at 02:58, in the routing of the SRAM
clock stage's edits (11_eco3), once a scratch build of the same netlist had shown the hold
miss below. A scratch checkout with the same synthesis (its ECO scripts still without
``-allow_congestion``, which commit a269a32 added) wrote databases equal to route-06's, by md5,
at 10_groute, 11_route, 11_eco, 11_eco2 and 11_sram_clock; its 11_eco3, finish and report are
taken for route-06's below.

==================  ========  ====================================================================
Stage               Time (s)  Result
==================  ========  ====================================================================
1_synth             52        53,347 cells (7,732 flops, 128 clock gates, 11 SRAMs)
5_place             197       cells north 8,104, south 51,338, gap 190; 95 moved out of the fences
6_repair            442
8_cts               241       trim: 86 gated branches with 350 buffers; register arrivals rx_clk
                              3.006 to 3.391, tx_clk 2.869 to 3.266, hclk 1.037 to 1.346 ns
9_cts_repair        284       setup +0.01 ns, hold +0.14 ns (slow)
10_groute           426       no overflow, 6.12 m; setup -0.14 ns (1 endpoint), ACS +0.28 / +0.30 ns
11_route            749       routed: setup -0.26 ns at u_queue_v0.rd_cell_avail, 1 endpoint
11_eco              715       round 1: 37 cells added, 90 resized or moved, 276 nets routed again,
                              34 diodes; setup sized from -0.261 to +0.153 ns on its input
11_eco2             348       round 2: 1 cell; routed +0.08 ns setup, hold +0.13 / +0.05 ns
11_sram_clock       63        8 buffers in front of SRAM clock pins
==================  ========  ====================================================================

Stage times are of route-06's own build (4 threads to global route, 8 for routing and the ECO,
beside other builds).

The hold miss at an SRAM input
------------------------------

The SRAM clock stage found u_deinterleaver.u_dint_bank0's rx_clk pin at 2.868 ns against a
target of 2.937 ns (the earliest rx_clk register) and put one buffer in front of it, which
delays it by 0.180 ns, to 3.048 ns. Its hold repair on the extraction of round 2, with wire
estimates for the new nets, read hold +0.05 ns at the fast corner and added no buffer. Routed
and extracted, the finished layout read::

   routed         setup     slow  wns     0.08  tns      0.00  failing 0
   routed         hold      slow  wns     0.04  tns      0.00  failing 0
   routed         hold      fast  wns    -0.03  tns     -0.03  failing 1
   routed         acs u_viterbi_a slow  wns     0.17
   routed         acs u_viterbi_b slow  wns     0.32

   Startpoint: u_deinterleaver.write_data[2]$_DFF_PN0_
   Endpoint: u_deinterleaver.u_dint_bank0.g_512x32.u_macro  (A_DIN[2], fast corner)
   ... hold14161/X (sg13g2_dlygate4sd3_1), wire8205/X (sg13g2_buf_4)
            1.724   data arrival time
   1.382    clock network delay (propagated) at A_CLK, library hold time 0.370
           -0.027   slack (VIOLATED)

Commit 4388a98 adds a third ECO round (11_eco4) on the extraction of the SRAM clock stage,
without clock trim. On the scratch build's 11_eco3 it found 15 endpoints under the hold margin,
added 10 hold buffers and routed 95 nets again, and the finished layout read setup +0.08 ns,
hold +0.13 / +0.05 ns (slow / fast) and ACS +0.17 / +0.32 ns. Route-07 is the clean build of
that commit.
