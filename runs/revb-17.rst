Revb-17: revision B on metal-06 with room for a diode on each slew net
=====================================================================

Revision B's ECO at commit 9bcf3ea on metal-06's finished database (revision A of the make at
e93e6ae), in a build folder of its own, on 2026-12-24 from 00:49 to 01:26, then its own checks
and the sign-off run signoff-21 with ``SIGNOFF_JOBS=4``. Revision A was read as it stood and
not rebuilt.

What changed since revb-16
--------------------------

revb-16's second route left one antenna violation in the GDS: the slew buffer of
revb_slew_net_9393 had taken all eight loads of its net, so every diode that repair_antennas
put on it broke the fanout limit of 8 and the guard in eco_route.tcl took it away again, in
each of the six antenna rounds. The stage only printed that violations remained.

- The slew buffer takes at most seven loads; on a net of eight, the load nearest the driver
  stays on it (flow/scripts/revb_repair.tcl). Both nets keep a place for a diode.
- eco_route.tcl names each diode that it takes away, and stops with an error, writing the
  database to ``<stage>_failed.odb``, when violations remain after the last round. The base's
  third ECO round runs the same script.

=================  ========  =================================================================
Stage              Time (s)  Result
=================  ========  =================================================================
11_start           3 + 22    432 pins over the slew limit at the slow corner
11_repair          96        509 slow nets buffered, 0 refused; 95 delay cells: 604 cells
                             added
11_route           1,008     antenna rounds: 34, 3 and 0 nets; four diodes taken away again
                             from revb_slew_net_297297 (4 loads and 8 new diodes), whose other
                             four stand
11_repair2         22 + 76   32 slow nets buffered, 11 delay cells: 43 cells added
11_route2          604       antenna rounds: 5 and 0 nets, no diode taken away
12_final to gds    213       finish 107, extraction 25, report 72, GDS 9
=================  ========  =================================================================

Flow report of 12_final::

   12_final func  setup     slow  wns     0.18  tns      0.00  failing 0
   12_final func  hold      fast  wns     0.03  tns      0.00  failing 0
   12_final func  slew      slow  pins over the slew limit 0

Own checks, all passed (antenna_strict ran with 4 threads)::

   PASS changes: 712 cells added, 0 resized, 0 removed, 712 in all, limit 1500
   NOTE added: 541 sg13g2_buf_4
   NOTE added: 106 sg13g2_dlygate4sd3_1
   NOTE added: 65 sg13g2_antennanp
   PASS displacement: 0 of 73507 unchanged cells moved, largest 0.000 um, limit 10.0 um
   PASS hold buffers: 934 cells, 15252 um2, 1.28% of 1190956 um2 of standard cells, limit 8%
   PASS used spares: 6 used and 1892 unused of 1898
   PASS unloaded cells: 0 of 73916 instances with outputs drive nothing, 1318 unused spares exempt
   PASS strict antenna deck on build/revb/final.gds (kerrera_rdp): 0 of 31 rules failed

and clock_skew (rx_clk 0.483, tx_clk 0.574, hclk 0.368 ns), hold_area, utilization, revb_sdc
and power_sources. The spare check and the unloaded-cell check were run by their command lines,
with metal-06's list of used spares, since the folder held no revision A of its own.

Sign-off run signoff-21, against revision B's own locked limits::

   SIGNOFF OPEN kerrera_rdp_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, levels

Antenna, DRC (3,928 s with 4 jobs), LVS, equivalence, frozen (4 of 4) and record (17 of 17,
against release 1.2's layouts) pass. Setup +0.182 ns, hold +0.018 ns at the fast corner with
0.06 ns of uncertainty, worst transition 0.488 ns of 0.595 at an SRAM pin, fanout at most 8,
IR drop 0.224%, 97.75 mW. The mutant check counts 25 of 30, on its 'tool:' row (mutant 10).
