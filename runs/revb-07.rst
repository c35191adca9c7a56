Revb-07: revision B of release 1.0 (commit 4388a98)
===================================================

Revision B as built by the ECO stage (``make revb``'s stages) on route-07's final database,
inside the same ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of commit
4388a98, from 04:02:53 to 04:50:43 on 2026-12-22 (47 min 50 s), with ``REVB_THREADS=4`` and 8
routing threads, beside route-07's sign-off runs. Its sign-off runs are signoff-08 and
release-b-02. A scratch checkout of the same commit built the same revision B from the same
revision A before this run: equal databases by md5 (12_final.odb, final.odb) and equal GDS
by KLayout's ``strmcmp``.

ECO rounds
----------

==================  ========  ======================================================================
Stage               Time (s)  Result
==================  ========  ======================================================================
11_start            164       route-07 with revision B's SDCs (start, extraction, reports)
11_repair           105       round 1: 358 pins over 1.0 ns at the slow corner, 0 at the fast;
                              484 nets with a pin over 0.75 ns get a buffer at their driver,
                              58 endpoints short of the hold margin a delay cell; 542 cells added
11_route            1,328     1,026 nets routed again; antenna rounds added 54 and 9 diodes
11_repair2          75        round 2 on its own extraction: 2 pins over 1.0 ns, 40 nets with a
                              pin over 0.75 ns; 48 cells added (40 buffers, 8 delay cells)
11_route2           977       89 nets routed again; antenna rounds added 11 and 1 diodes
12_final to 13_gds  338       fill, SPEFs, reports in both modes, GDS
==================  ========  ======================================================================

Before and after
----------------

At revision B's limits (0.06 ns hold uncertainty, 1.0 ns transition), from
``11_start_func.txt``, ``12_final_func.txt`` and ``12_final_shift.txt``:

=====================================  ==================  ==================
Figure                                 route-07 (start)    revb-07
=====================================  ==================  ==================
Setup, func, slow                      +0.08 ns            +0.20 ns
Hold, func, slow / fast                +0.11 / +0.03 ns    +0.09 / +0.03 ns
Hold, shift, slow / fast               +0.13 / +0.03 ns    +0.13 / +0.03 ns
ACS u_viterbi_a / u_viterbi_b          +0.17 / +0.32 ns    +0.29 / +0.47 ns
Pins over 1.0 ns, slow / fast          358 / 0             0 / 0
=====================================  ==================  ==================

Own checks (``make signoff-b-checks`` inside the same make), all PASS:

- changes: 665 cells added (524 sg13g2_buf_4, 66 sg13g2_dlygate4sd3_1, 75 antenna diodes),
  0 resized, 0 removed, limit 1,500
- displacement: 0 of 71,209 unchanged cells moved (limit 10 um); registers (7,860), SRAMs
  (11) and clock cells (2,764) unchanged in master and place
- revision B SDCs: hold uncertainty 0.06 ns on every clock in both modes, setup 0.25 and
  0.5 ns, maximum transition 1.0 ns, the other 67 commands as revision A's
- skew: rx_clk 0.468, tx_clk 0.421, hclk 0.370 ns at the slow corner (0.205, 0.216 and
  0.155 ns fast), limit 0.6 ns
- hold buffers 911 cells, 14,876 um2, 1.27% of the standard cells (limit 8%)
- utilization 52.31%; outline 3,250.80 x 1,625.40 um, aspect 2.0000; pin sides as planned;
  feed points equal to signoff/kerrera_rdp.power.toml

What this record does not cover
-------------------------------

- The rerouted nets are counted by the flow's logs, not by an own check.
- DRC and LVS of revision B are in its sign-off runs (records signoff-08 and release-1.0).
