Revb-15: revision B of release 1.2
==================================

Revision B's ECO on metal-05 in the release make at commit 62b5980 (record release-1.2), from
16:28:42 to 17:10:09 on 2026-12-23, then its own checks. Revision A's database now carries the
base's clock pin types and supply rules, so the repair froze 19 masters with a clock pin and
global_connect joined the new cells and the fill to VDD and VSS. Its figures equal revb-14's,
which ran on revision A without the supply rules; the layouts differ in the supply connections.

=================  ========  =================================================================
Stage              Time (s)  Result
=================  ========  =================================================================
11_start           2 + 20    466 pins over 1.0 ns at the slow corner
11_repair          84        19 masters frozen; 512 slow nets buffered, 0 refused; 103 delay
                             cells: 615 cells added
11_route           1,083     antenna rounds: 35, 2 and 0 nets; 5 new diodes removed again over
                             the fanout limit; 35 diodes numbered again
11_repair2         85        35 slow nets buffered, 10 delay cells: 45 cells added
11_route2          844       antenna rounds: 4, 1 and 0 nets
12_final to gds    201       finish 104, extraction 22, report 64, GDS 11
=================  ========  =================================================================

Flow report of 12_final::

   12_final func  setup     slow  wns     0.21  tns      0.00  failing 0
   12_final func  hold      fast  wns     0.03  tns      0.00  failing 0
   12_final func  slew      slow  pins over the slew limit 0
   12_final shift hold      fast  wns     0.03  tns      0.00  failing 0

Own checks, all passed::

   PASS changes: 721 cells added, 0 resized, 0 removed, 721 in all, limit 1500
   NOTE added: 547 sg13g2_buf_4
   NOTE added: 113 sg13g2_dlygate4sd3_1
   NOTE added: 61 sg13g2_antennanp
   PASS displacement: 0 of 73496 unchanged cells moved, largest 0.000 um, limit 10.0 um
   PASS frozen register: 7934 register cells, 0 changed or missing, 0 added
   PASS hold buffers: 945 cells, 15431 um2, 1.30% of 1191192 um2 of standard cells, limit 8%
   PASS unloaded cells: 0 of 73923 instances with outputs drive nothing, 1318 unused spares exempt

and clock_skew (rx_clk 0.450, tx_clk 0.581, hclk 0.363 ns), utilization (52.76%), outline and
pin sides, revb_sdc, power_sources and spare_cells (6 used, 1,892 unused as in revision A).

Sign-off run signoff-18, against revision B's own locked limits::

   SIGNOFF OPEN kerrera_rdp_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Setup +0.210 ns, hold +0.016 ns at the fast corner with 0.06 ns of uncertainty, worst
transition 0.950 ns of 1.0, clock-pin slew 110 ps, IR drop 0.225% (VSS), 97.81 mW, DRC
(3,402 s), LVS (824 s), equivalence with the CR-1 netlist and frozen (clock tree, pins,
outline, logic) pass. The mutant check catches 25 of 30 and is open on its 'tool:' row.
Release run release-b-07: SIGNOFF FAIL, 31 passed, mutants failed.
