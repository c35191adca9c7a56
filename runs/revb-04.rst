Revision B on route-04
======================

Revision B was built by ``make revb`` on the final database of route-04, in a clean checkout
of commit 509f0fe whose build folder held route-04, with ``REVB_THREADS=4`` and 8 routing
threads. make found revision A's stamps unchanged and ran revision B's stages only, from
``11_start``. Its sign-off run is signoff-06.

Change against revb-02 and revb-03
----------------------------------

revb-02 (one repair round) left 42 pins over 1.0 ns and revb-03 (a second round on its own
extraction) 10, all on nets that were under the limit at the start and picked up coupling from
the rerouted buffer nets beside them (0.79 to 0.98 ns at the start). The repair now also buffers
every net with an input pin over ``REVB_SLEW_TARGET`` (0.75 ns) on the start's parasitics
(``flow/scripts/revb_repair.tcl``, section SLEW), in both rounds, so that such nets get their
buffer before their neighbours are rerouted. On route-04's start 567 nets qualified, 135 of
them over the limit.

The routing of the ECO's edits moved from ``revb_route.tcl`` to ``eco_route.tcl``, which
revision A's SRAM clock stage uses too; its steps are unchanged.

Start
-----

Revision A (route-04) judged with revision B's SDCs, from ``11_start_func.txt`` and
``11_start_shift.txt``::

   11_start func  setup     slow  wns     0.11  tns      0.00  failing 0
   11_start func  hold      slow  wns     0.02  tns      0.00  failing 0
   11_start func  hold      fast  wns     0.01  tns      0.00  failing 0
   11_start func  slew      slow  pins over the slew limit 473
   11_start shift hold      fast  wns     0.03  tns      0.00  failing 0

Rounds
------

=============================================  ======================  ======================
Figure (stage logs)                            Round 1 (11_repair)     Round 2 (11_repair2)
=============================================  ======================  ======================
Pins over 1.0 ns at the round's start, slow    473 (135 nets)          5 (1 net)
Nets with a pin over 0.75 ns, buffered         567                     35
Loads short of hold room, delay cells          45                      8
Other delay cells from the hold repair         1                       0
Cells resized                                  6                       0
Nets routed again                              1,194                   78
Antenna rounds, diodes                         2 rounds, 53 diodes     2 rounds, 9 diodes
Detailed-route violations at the end           0                       0
=============================================  ======================  ======================

Legalizing the 6 resized cells with their 84 neighbours within 7 um failed (DPL-0036), so the
resized cells alone took free sites, up to 18.9 um away (``fanout11024``); no other cell moved.

Results
-------

Figures from the stage's reports on its extracted SPEFs (``12_final_func.txt``,
``12_final_shift.txt``, ``12_final_revision_b.txt``) and the own checks of
``make signoff-b-checks``:

=========================================  ==================  ==================
Figure                                     Start (route-04)    revb-04
=========================================  ==================  ==================
Setup, func, slow                          +0.11 ns            +0.12 ns
ACS u_viterbi_a / u_viterbi_b              +0.29 / +0.16 ns    +0.28 / +0.23 ns
Hold at 0.06 ns, func, slow / fast         +0.02 / +0.01 ns    +0.08 / +0.02 ns
Hold at 0.06 ns, shift, slow / fast        +0.12 / +0.03 ns    +0.12 / +0.02 ns
Pins over 1.0 ns, slow and fast            473 and 0           0 and 0
Cells added, resized (limit 1,500)                             718 (602 buf_4, 54
                                                               delay cells, 62
                                                               diodes), 6; 724 in all
Largest move of an unchanged cell                              0 um (70,462 cells)
Registers, SRAMs, clock cells changed                          0, 0, 0
Hold buffers                               1.12%               1.18%
Utilization                                51.99%              52.18%
Skew rx_clk / tx_clk / hclk, slow          0.523 / 0.517 /     0.530 / 0.516 /
                                           0.411 ns            0.408 ns
=========================================  ==================  ==================

Outline, pin sides, feed points and revision B's SDC check pass. The change count is 724 of
the 1,500 allowed, under the 1,000 at which revision A's settings would have to change.

Times (s)
---------

================  =======  ================  =======
Stage             Time     Stage             Time
================  =======  ================  =======
11_start          5        11_route2         2,388
11_start_extract  43       12_final          147
11_start_func     100      12_extract        57
11_start_shift    93       12_report         106
11_repair         217      12_final_func     114
11_route          2,946    12_final_shift    108
11_route_extract  42       13_gds            15
11_repair2        172
================  =======  ================  =======

In all 6,553 s (1 h 49 min) on a shared machine, beside revision A's sign-off run.

Not run
-------

- The binding runs of revision B's targets (record revb-01) were made on an earlier routed
  database and were not repeated on this one.
