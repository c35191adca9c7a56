Revb-08: revision B of release 1.0 (commit c1825ca)
===================================================

Revision B as built by the ECO stage (``make revb``'s stages) on route-08's final database,
inside the same ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of commit
c1825ca with an empty build folder, from 14:11:50 to 14:50:36 on 2026-12-22 (38 min 46 s),
with ``REVB_THREADS=4`` and 8 routing threads, beside route-08's sign-off run signoff-11.
Its sign-off runs are signoff-12 and release-b-05 (record release-1.0).

ECO rounds
----------

Times from ``build/revb/logs/*.time``; results from the stage logs.

==================  ========  ======================================================================
Stage               Time (s)  Result
==================  ========  ======================================================================
11_start            176       route-08 with revision B's SDCs (start, extraction, reports in both
                              modes)
11_repair           79        round 1: 358 pins over 1.0 ns at the slow corner, 0 at the fast;
                              484 nets with a pin over 0.75 ns get a buffer at their driver,
                              58 endpoints short of the hold margin a delay cell; 542 cells added
11_route            942       1,026 nets routed again; antenna rounds added 54 and 9 diodes
                              (33 and 5 nets routed again)
11_repair2          80        round 2 on its own extraction: 1 net over the slew limit, 40 nets
                              with a pin over 0.75 ns; 48 cells added (40 buffers, 8 delay cells)
11_route2           912       89 nets routed again; antenna rounds added 11 and 1 diodes
                              (6 and 1 nets routed again)
12_final to 13_gds  286       fill, SPEFs, reports in both modes, GDS
==================  ========  ======================================================================

Before and after
----------------

At revision B's limits (0.06 ns hold uncertainty, 1.0 ns transition), from
``11_start_func.txt``, ``11_start_shift.txt``, ``12_final_func.txt``, ``12_final_shift.txt``
and ``12_final_revision_b.txt``:

=====================================  ==================  ==================
Figure                                 route-08 (start)    revb-08
=====================================  ==================  ==================
Setup, func, slow / fast               +0.08 / +2.97 ns    +0.20 / +2.99 ns
Setup, shift, slow / fast              +20.04 / +24.87 ns  +20.03 / +24.87 ns
Hold, func, slow / fast                +0.11 / +0.03 ns    +0.09 / +0.03 ns
Hold, shift, slow / fast               +0.13 / +0.03 ns    +0.13 / +0.03 ns
ACS u_viterbi_a / u_viterbi_b          +0.17 / +0.32 ns    +0.29 / +0.47 ns
Pins over 1.0 ns, slow / fast          358 / 0             0 / 0
=====================================  ==================  ==================

Own checks (``make signoff-b-checks`` inside the same make), all PASS:

- changes: 665 cells added (524 sg13g2_buf_4, 66 sg13g2_dlygate4sd3_1, 75 sg13g2_antennanp),
  0 resized, 0 removed, limit 1,500
- displacement: 0 of 71,209 unchanged cells moved, largest 0.000 um (limit 10 um); registers
  (7,860), SRAMs (11) and clock cells (2,764) unchanged in master and place
- revision B SDCs: hold uncertainty 0.06 ns on every clock in both modes, setup 0.25 and
  0.5 ns, maximum transition 1.0 ns, the other 67 commands as revision A's
- skew: rx_clk 0.468, tx_clk 0.421, hclk 0.370 ns at the slow corner (0.205, 0.216 and
  0.155 ns fast), limit 0.6 ns
- hold buffers 911 cells, 14,876 um2, 1.27% of 1,167,635 um2 of standard cells (limit 8%)
- utilization 52.31%; outline 3,250.80 x 1,625.40 um, aspect 2.0000; pin sides as planned;
  feed points equal to signoff/kerrera_rdp.power.toml

DRC and LVS of revision B: DRC and LVS pass in signoff-12 (DRC 2,978 s, 862 rules; LVS 759 s, 247,612 instances) and in release-b-05 (832 and 826 s).

Every figure above equals revb-07's (record revb-07). md5 of this build::

   406f09f6cce460181ddee794d7db233f  11_route2.odb
   f273f4999c7b9c270740ebec689ce9b0  12_final.odb and final.odb
   72712299653e26e7b380d796a6224e22  final.def

What this record does not cover
-------------------------------

- The rerouted nets are counted by the flow's logs, not by an own check.
- The ten unloaded buffers of revision A (record route-08) are in revision B too; the ECO
  neither adds nor removes such cells.
