Revb-10: revision B of release 1.1 (commit 3d64ce7)
===================================================

Revision B as built by the ECO stage (``make revb``'s stages) on route-10's final database,
inside the same ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of commit
3d64ce7 with an empty build folder, from about 00:12:50 to 00:48:10 on 2026-12-23 (35 min),
with ``REVB_THREADS=4`` and 8 routing threads, beside route-10's sign-off run signoff-13.
Its sign-off runs are signoff-14 and release-b-06 (record release-1.1).

The ECO scripts are those of release 1.0. The sign-off configuration now includes revision
B's own locked limits (record tools-hclk-binding).

ECO rounds
----------

Times from ``build/revb/logs/*.time``; results from the stage logs.

==================  ========  ======================================================================
Stage               Time (s)  Result
==================  ========  ======================================================================
11_start            107       route-10 with revision B's SDCs (start, extraction, reports in both
                              modes)
11_repair           80        round 1: 376 pins over 1.0 ns at the slow corner, 0 at the fast;
                              485 nets with a pin over 0.75 ns get a buffer at their driver,
                              54 endpoints short of the hold margin a delay cell; 539 cells added
11_route            994       1,024 nets routed again; antenna rounds added 48 and 1 diodes
11_repair2          76        round 2 on its own extraction: 36 buffers and 9 delay cells,
                              45 cells added, 81 nets to route again
11_route2           611       antenna round added 2 diodes
12_final to 13_gds  242       fill, SPEFs, reports in both modes, GDS
==================  ========  ======================================================================

Before and after
----------------

At revision B's limits (0.06 ns hold uncertainty, 1.0 ns transition), from
``11_start_func.txt``, ``11_start_shift.txt``, ``12_final_func.txt`` and
``12_final_shift.txt``, with release 1.0's ECO beside it:

=====================================  ==================  ==================  ==================
Figure                                 route-10 (start)    revb-10             revb-08
=====================================  ==================  ==================  ==================
Setup, func, slow / fast               +0.16 / +2.98 ns    +0.09 / +2.99 ns    +0.20 / +2.99 ns
Setup, shift, slow / fast              +20.02 / +24.87 ns  +20.01 / +24.86 ns  +20.03 / +24.87 ns
Hold, func, slow / fast                +0.06 / +0.03 ns    +0.08 / +0.03 ns    +0.09 / +0.03 ns
Hold, shift, slow / fast               +0.11 / +0.03 ns    +0.11 / +0.03 ns    +0.13 / +0.03 ns
ACS u_viterbi_a / u_viterbi_b          +0.38 / +0.45 ns    +0.23 / +0.39 ns    +0.29 / +0.47 ns
Pins over 1.0 ns, slow / fast          376 / 0             0 / 0               0 / 0
=====================================  ==================  ==================  ==================

Revision B's exposure on revision A, from each revision A's final report
(``12_final_revision_b.txt``): route-10 has 376 pins over 1.0 ns at the slow corner and no
endpoint with hold slack under +0.020 ns at either corner. Route-08 had 358 and none.

Own checks (``make signoff-b-checks`` inside the same make), all PASS:

- changes: 635 cells added (521 sg13g2_buf_4, 63 sg13g2_dlygate4sd3_1, 51 sg13g2_antennanp),
  0 resized, 0 removed, limit 1,500 (revb-08: 665)
- displacement: 0 of 71,254 unchanged cells moved, largest 0.000 um (limit 10 um); registers
  (7,860), SRAMs (11) and clock cells (2,765) unchanged in master and place
- revision B SDCs: hold uncertainty 0.06 ns on every clock in both modes, setup 0.25 and
  0.5 ns, maximum transition 1.0 ns, the other 67 commands as revision A's
- skew: rx_clk 0.469, tx_clk 0.450, hclk 0.376 ns at the slow corner (0.205, 0.222 and
  0.154 ns fast), limit 0.6 ns
- hold buffers 930 cells, 15,187 um2, 1.30% of 1,167,860 um2 of standard cells (limit 8%)
- utilization 52.31%; outline 3,250.80 x 1,625.40 um, aspect 2.0000; pin sides as planned;
  feed points equal to signoff/kerrera_rdp.power.toml
- unloaded cells: 0 of 71,714 instances with outputs drive nothing

md5 of this build::

   23283575187b7bc859ff933a4ff4ea18  12_final.odb and final.odb
   d288e1ae20a0249d5751de22ac76572f  final.gds
