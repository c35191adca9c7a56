Wires across the SRAM strips at global route
============================================

The first global route of the clocked and repaired database (``backend-01-clock-tree``)
ended without overflow, but its timing was far from the figures after the tree. Setup
at the slow corner read -9.32 ns, where repair with placement parasitics had left
+0.05 ns::

   global route   setup     slow  wns    -9.32  tns   -963.89  failing 488
   global route   hold      slow  wns    -2.02  tns    -70.27  failing 224
   global route   hold      fast  wns    -1.75  tns   -185.49  failing 407

Cause
-----

The worst paths each carry a net of 0.3 to 0.5 pF with a single load or a few::

   16   0.543   2.754   1.703   4.469 v u_branch_metric.symbols_q[17]$_DFF_P_/Q
    4   0.503   4.698   3.241   9.570 v _23633_/Y (sg13g2_nand2_1)
    1   0.285   3.655   2.669  14.550 ^ _36578_/Y (sg13g2_a21oi_1)

Their pins lie a few hundred micrometres apart in a straight line, but on both sides of
the middle strip. ``_36578_`` sits at (2379, 837) in the rx channel and its load
``_36579_`` at (2375, 1189) in the tx channel, with V2 between them. The SRAMs block
Metal1 to Metal4, so the route runs east to west along the strip to the middle gap and
back, about 1.4 mm instead of 350 um. Placement parasitics and the placer itself count
the straight distance. The same holds for the tree: nets that feed an SRAM clock from a
tap on the far side of a strip arrived up to 0.6 ns late, which turned the planned early
SRAM clock into a late one, and the SRAM input hold failed by up to 2.02 ns.

Fix
---

- The global route stage now repairs slew, capacitance and setup with global-route
  parasitics before antenna repair, and legalizes and routes again the cells that move.
  This was run on the same database (``9_cts_repair.odb`` of ``backend-01-clock-tree``).
- SRAM taps must now lie on the SRAM's pin side. A tap is rejected when the box between
  it and the clock pins overlaps an SRAM. This rule is in ``cts.tcl``, but the database
  above was clocked before it, so its SRAM clocks still cross strips.
- The rest of the cause is in placement, which is not part of these stages. On the 19:22
  placement, 176 signal nets still have cells on both sides of the middle strip.

Results
-------

The stage was then run again with setup repair only (``10_groute.odb``, 1,282 s). The
setup repair reached -0.10 ns. At the end of the stage, after antenna repair, the worst
path is again a scheduler net across the V2 strip, and why its buffering did not hold
was not examined::

   2   0.341   4.379   3.068  14.000 ^ _36693_/Y (sg13g2_a21oi_1)
   1   0.005   0.182   1.233  15.234 ^ _36694_/X (sg13g2_a21o_1)
                           15.234 ^ u_scheduler.sch_data[8]$_DFFE_PN0P_/D
                                    -2.810   slack (VIOLATED)

=====================================  ===============  ===============  ===============
Global route                           No repair        Setup repaired   End of stage
=====================================  ===============  ===============  ===============
Setup WNS / TNS, slow (ns)             -8.78 / -958.9   -0.10 / -1.4     -2.81 / -10.8
Setup failing endpoints                476              15               76
Hold WNS slow / fast (ns)              -1.19 / -1.39    -                -1.19 / -1.39
SRAM input hold slow / fast (ns)       -0.99 / -0.87    -                -1.09 / -0.97
Overflow                               0                0                0
Antenna violations                     248              -                0
=====================================  ===============  ===============  ===============

repair_design added 442 buffers on 245 nets, and repair_timing 316 buffers, 558 resized
cells and 133 pin swaps. Antenna repair added 165 jumpers and 125 diodes. The wire
length is 6.66 m in both runs.

A first attempt also repaired hold at global route. Hold repair started from -1.385 ns
(on ``u_queue_v0.rd_data[0]$_DFF_P_/SCD``, a shift path whose capture clock crosses the
middle strip), legalized the placement after every few buffers (42,185, then 42,198,
then 42,201 cells) and was stopped by the stage's one-hour time-out. The stage now
repairs setup only.

Not run
-------

Setup is 2.8 ns short and hold up to 1.4 ns, so detailed routing was not started.
Detailed routing, fill, the final views, the GDS and the checks on them were not run.
The next run needs the placement change above and the SRAM taps on their pin side, after
which hold should be closed after the tree, with its margin covering the routed clock.
