Revb-11: revision B's ECO on metal-02, stopped in detailed routing
=================================================================

``make revb`` on revision A of metal-02 (REVA_DIR=build/metal_a, a link to the metal folder,
so that make read revision A as it was and did not rebuild the base), at 07:09 on
2026-12-23. It was stopped at 07:38 in its first detailed route, which did not converge.
Nothing of it is signed off.

The first try inside the make of signoff-15 stopped in the slew repair::

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
        'u_viterbi_b.u_metric_gate.u_cell/GATE'
   Error: revb_repair.tcl, 150 RSZ-3017

Revision A carries 466 pins over 1.0 ns at the slow corner (route-10: 376), and 495 nets
with a pin over 0.75 ns, among them the enables of clock gates, which the ECO freezes with
the tree. flow/scripts/revb_repair.tcl now leaves a net that the resizer refuses to the
later repairs and counts it. The second try then refused 19 of 495 nets (15 clock-gate
enables with RSZ-3017 and 4 nets with a dont_touch SCE load, RSZ-3006) and added 521 cells
(476 sg13g2_buf_4, 45 delay cells), none resized or moved::

   REVB: 476 nets over the slew limit get a buffer at their driver, 19 refused, 41 of their
        loads are short of hold room
   REVB: 521 cells added (sg13g2_dlygate4sd3_1 45 sg13g2_buf_4 476), 0 resized or moved,
        1002 nets to route again

Its detailed route fell from 6,275 to 349 violations in three iterations and then stayed at
109 to 110 for 13 more, 100 shorts and 9 spacing markers on Metal2 (revb-10 reached 0 in five
iterations)::

   Viol/Layer      Metal2
   Metal Spacing        9
   Short              100

The cause was not found before the session's end. Revision A's database is read from the
spliced DEF (record metal-02) and carries no routing guides of the base, which revb-10's
start had; whether that, or the larger repair, keeps the router from clearing Metal2 is the
first thing to try, on revision A's database made by patching the base's .odb in place.
