Revb-12: revision B's ECO on metal-03 (stopped)
===============================================

``make -k REVA_DIR=<copy of build/metal/final.odb> revb`` at commit 9a40233, at 13:13 on
2026-12-23, on revision A as metal-03 made it. The copy was read because a make of revision B
from build/metal would have rebuilt the base: that commit changed flow/scripts/eco_route.tcl,
which the base's SRAM clock stage also runs (record route-12).

=================  ========  =================================================================
Stage              Time (s)  Result
=================  ========  =================================================================
11_start           2 + 21    466 pins over 1.0 ns at the slow corner, hold +0.03 ns fast
11_repair          88        512 slow nets buffered, 0 refused; 103 delay cells; 615 cells added
11_route           1,029     routed; antenna rounds: 34, 4 and 0 nets, 16 new diodes removed
                             again over the fanout limit
11_repair2         83        47 cells added, 720 changes in all
11_route2          stopped   signal 11 in repair_antennas (first antenna round, 4 nets)
=================  ========  =================================================================

The first detailed route worked with the routing guides that metal-03 now carries (revb-11
stayed at 109 Metal2 violations without them). Every slow net got its buffer, where revb-11's
resizer refused 19, since a net whose frozen load the resizer cannot move now gets its buffer
after the driver.

The second route stopped in the kit's antenna repair::

   ROUTE: antenna round 1, 4 nets
   [INFO GRT-0012] Found 4 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The first route removed 16 of the diodes that repair_antennas had just added, with
odb::dbInst_destroy, where a net would otherwise have gone over a fanout of 8. A trial of the
same change on metal-02 (11_route only) ended with 0 antenna nets, and the trial without it ran
both routes to the end (0 pins over 1.0 ns, but two nets over a fanout of 8 through their
diodes: fanouts of 12 and 10). Whether the removed diodes caused the crash in the next session was
not found. Revision B was not finished and not signed off.
