Revb-13: revision B's ECO on metal-03, antenna diodes numbered again (stopped at its own check)
===============================================================================================

``make REVA_DIR=<copy of build/metal/final.odb> build/revb/final.gds`` at commit 7c479ab,
from 14:19 on 2026-12-23, on revision A as metal-03 made it, then ``make -k
REVA_DIR=<the same copy> signoff-b-checks``. The stages up to 11_repair stood from revb-12
(their inputs did not change); 11_route and everything after it ran again, since
flow/scripts/eco_route.tcl changed.

=================  ========  =================================================================
Stage              Time (s)  Result
=================  ========  =================================================================
11_repair          88        from revb-12: 512 slow nets buffered, 0 refused; 103 delay cells
11_route           795       antenna rounds: 34, 4 and 0 nets; 16 new diodes removed again over
                             the fanout limit; 52 diodes numbered again to close the gaps
11_repair2         68        36 slow nets buffered, 11 delay cells: 47 cells, 720 changes in all
11_route2          789       antenna rounds: 4, 1 and 0 nets; no diode removed
12_final to gds    150       finish 72, extraction 20, report 50, GDS 8
=================  ========  =================================================================

Cause of revb-12's crash: repair_antennas names a diode ANTENNA_<n>. A new session starts n at
the first free number and then counts on without looking again, so the 16 gaps that the fanout
guard of the first route left made the second route's second diode collide with one that stood
(ANTENNA_115 free, ANTENNA_116 taken). The database refuses an instance of a taken name, and the
repair crashed on the missing instance. ECO routing now numbers the diodes again without gaps
before it writes the database.

Flow report of 12_final (eco/func.sdc and eco/shift.sdc, the flow's own extraction)::

   12_final func  setup     slow  wns     0.21  tns      0.00  failing 0
   12_final func  hold      slow  wns     0.05  tns      0.00  failing 0
   12_final func  setup     fast  wns     2.97  tns      0.00  failing 0
   12_final func  hold      fast  wns     0.03  tns      0.00  failing 0
   12_final func  slew      slow  pins over the slew limit 0
   12_final shift hold      fast  wns     0.03  tns      0.00  failing 0

Own checks of revision B: revb_sdc, clock_skew (tx_clk 0.584 ns slow, limit 0.6), hold_area
(1.30%), utilization (52.76%), power_sources, spare_cells (1,892 unused spares as in
revision A) and unloaded_cells pass. revb_changes fails::

   PASS changes: 726 cells added, 0 resized, 0 removed, 726 in all, limit 1500
   PASS displacement: 0 of 73496 unchanged cells moved, largest 0.000 um, limit 10.0 um
   FAIL frozen register: 0 register cells, 0 changed or missing, 0 added

and the repair's log says ``REVB: 3295 cells, 3287 clock nets and 0 masters frozen``. The
kit's LEF marks no pin as a clock. The base's database has its flops' clock pins marked CLOCK,
but revision A's final database is read again from LEF and DEF by the metal ECO, and lost the
marks; the repair then left no master with a clock pin out of its library. It resized no cell
and moved none, so no register changed in this run, but nothing held them. The metal ECO now
gives the masters the base's pin types back, and the repair stops when no master has a clock
pin. Revision B of this run is not signed off.
