Route-05: revision A from an empty folder at commit 8668d20
===========================================================

``make flow-gds revb`` in a clean checkout of commit 8668d20 with an empty build folder, on
2026-12-22, to rebuild route-04 for the release runs. The first make (from 00:45) was cut off
in the grid stage when the session stopped; a second make from 00:53 went on from the grid
stage. 4 threads to global route, 8 for routing and the ECO rounds, on a machine with other
runs beside it.

It did not rebuild route-04
---------------------------

Its synthesis wrote another netlist than route-03's (the same 52,525 cells, other names and
order), and its placement moved 102 cells out of the fences. The cause, which ``splitnets``
brings in, and its remedy are in record flow-07-reproducible-synthesis.

From there the layout took its own course:

==================  ========  ====================================================================
Stage               Time (s)  Result
==================  ========  ====================================================================
5_place             158       cells north 8,107, south 50,511, gap 192; 102 moved out of the fences
8_cts               172       trim: 89 gated branches and 116 leaf nets with 538 buffers (route-03: 363)
10_groute           349       no overflow, 6.16 m; setup -0.01 ns (1 endpoint)
11_route            628       routed: setup +0.12 ns, hold -0.07 / -0.06 ns (slow / fast),
                              ACS +0.41 / +0.19 ns
11_eco              1,009     stopped, below
==================  ========  ====================================================================

ECO round 1 stopped
-------------------

109 flop clock pins read over the 0.18 ns slew of ``ECO_CLOCK_SLEW`` on the routed extraction
(route-03 had 2), most in u_interleaver (34), u_backchannel_pipe (27), u_queue_e1 (17) and
u_rs_encoder (15), and each got a buffer beside it; with 10 slew buffers and 88 hold buffers,
207 cells were added and 1,128 resized or moved, and 2,155 nets lost their wires. The
incremental global route of those nets stopped the stage::

   ECO: 207 cells added, 1128 resized or moved, 2155 nets to route again
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With ``-allow_congestion`` on the incremental global routes (a scratch edit of eco.tcl, which
commit a269a32 then made in every ECO stage), the round went on, and detailed routing of the
2,155 nets ended at 0 violations after five iterations. The result was poor: its extraction
read setup -4.1 ns at u_queue_e1.rd_cell_avail (14 endpoints failing), which round 2 sized to
-1.66 ns, with a clock trim of 630 buffers. The SRAM clock stage added 26 buffers (43 cells,
659 nets routed again). The finished layout reads setup -0.10 ns at 1 endpoint at the slow
corner, hold +0.09 / +0.05 ns, ACS +0.41 / +0.19 ns, and 556 pins over 1.0 ns for revision B.

What was not done
-----------------

- The cause of the -4.1 ns path after round 1 was not traced; no path report of it was read.
- Revision B and no sign-off run were made on route-05. The database is superseded by the
  builds of commit a269a32 and later (record flow-07-reproducible-synthesis).
