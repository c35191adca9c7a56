Release 1.2 make
================

Release 1.2 is named when ``signoff run --release`` gives SIGNOFF PASS for both kerrera_rdp
and kerrera_rdp_eco on layouts that the committed files rebuild. Its third make, with the
mend of the register crossings' held words (record bench-mend), gives that: both release runs end SIGNOFF PASS, so release 1.2 is signed off at commit cde23d2.

The makes at commits 62b5980 and 9bcf3ea are kept below. Both ended SIGNOFF FAIL in their
release runs on the mutant check alone, the first one's layouts break the kit's cumulative
antenna limit on 14 SRAM input nets (record antenna-strict), and both have the crossing
fault that the third make mends.

The third make
--------------

The base was built by ``make flow-gds`` at commit 7a72de4 in /work/b2, a worktree with
build/ a link to an empty folder under /var/cache, from 17:04:42 to 18:41:09 on 2026-12-24
(run route-18), beside other runs on the machine. At 18:41:23 ``make -k -j4 signoff
SIGNOFF_RECORD=--record`` started in the same worktree and build folder at commit cde23d2.
The base's inputs (RTL, design settings, flow scripts, SDCs) are the same at both commits,
and the make ran none of the base's stages again. Threads pinned as the Makefile sets them.

=====================================  ==================  ===========================
Step                                   From, to            Time
=====================================  ==================  ===========================
The base (route-18)                    17:04:42, 18:41:09  1 h 36 min 27 s
Revision A's metal ECO (metal-09)      18:41:23, 18:46:37  5 min 14 s
Revision A's own checks                to 19:04:02         beside (antenna_strict 17 min)
Revision A's sign-off (signoff-24)     18:46:37, 19:51:45  1 h 5 min (DRC 3,808 s)
Revision B's ECO (revb-20)             18:46:37, 19:29:45  43 min 8 s
Revision B's own checks                to 19:48:45         beside (antenna_strict 19 min)
Revision B's sign-off (signoff-25)     19:29:45, 20:33:35   1 h 3 min 50 s (DRC 3,816 s)
Revision A's release (release-a-09)    19:51:45, 20:09:56  18 min 11 s
Revision B's release (release-b-09)    20:33:35, 20:50:44   17 min 9 s
The make                               18:41:23, 20:50:52   2 h 9 min 29 s (7,769 s), status 0
=====================================  ==================  ===========================

Stage times of the base (seconds): synthesis 54, floorplan 8, scan 6, grid 14, placement 229,
repair 443, stitch 69, clock tree 226 and its repair 283, global route 436, detailed route 976,
ECO rounds 1,183, 420, 621 (with the SRAM clock stage, 69) and 373, finish 106, report 64, GDS 9.
Revision B's: start 3 + 22, repair 101, route 1,090, repair2 106, route2 837, finish 102,
extraction 23, report 67, GDS 10. Views-a, views-b and ``make integration-figures`` ran after
the ECOs in the same build, beside the sign-off runs.

What the layouts are
~~~~~~~~~~~~~~~~~~~~

- route-18, the base, equals route-17 (record metal-08, the same inputs built in another
  folder from 15:53) byte for byte in its final DEF, netlist and synthesis. Its synthesis
  equals that of commit 599ae02 byte for byte, and its final report equals route-15's
  (setup +0.04 ns, hold +0.05 ns fast, ACS +0.08 / +0.20 ns).
- metal-09, revision A, equals metal-08 byte for byte in its final DEF: change CR-1 on the
  same six spare gates as before and the held-word mend on four spare tie-high nets, 0
  cells added, removed, moved or resized, 26 nets rerouted on Metal1 to Metal4.
- revb-20, revision B, equals revb-19 byte for byte in its final DEF: 707 cells added (540
  buffers, 104 delay cells, 63 diodes), none resized or moved, antenna rounds of its first
  route 36, 2 and 0 nets.

Verdicts
~~~~~~~~

::

   signoff-24 (kerrera_rdp, --record):      SIGNOFF PASS kerrera_rdp: 31 passed; not applicable: rebuilt, levels, record
   signoff-25 (kerrera_rdp_eco, --record):  SIGNOFF PASS kerrera_rdp_eco: 31 passed; not applicable: rebuilt, levels, record
   release-a-09 (kerrera_rdp, --release):   SIGNOFF PASS kerrera_rdp: 32 passed; not applicable: rebuilt, levels
   release-b-09 (kerrera_rdp_eco, --release): SIGNOFF PASS kerrera_rdp_eco: 32 passed; not applicable: rebuilt, levels

Revision A: setup +0.042 ns, hold +0.047 ns at the fast corner, 97.43 mW, static drop
0.224% (2.69 mV), mutants 26 of 30 and 15 of 20, lines 99.78% and branches 98.68%, 53,326
cells after synthesis. Revision B: setup +0.182 ns, hold +0.017 ns at 0.06 ns
uncertainty, 97.75 mW, 0 pins over 1.0 ns (worst output13600/A, 0.904 ns at the slow
corner), equivalence with revision A's netlist and the frozen table (4 of 4) pass.

Every own check of the base, of revision A and of revision B passed in the make, the strict
antenna check of both GDS among them (0 of 31 rules failed), and so did the feed-point
check. runs/signoff.csv was written anew by the two recording runs.

The second make, at commit 9bcf3ea
----------------------------------

``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean clone of the repository at commit
9bcf3ea, with build/ a link to an empty folder under /var/cache and an empty HOME, started at
00:49:58 on 2026-12-24, timed by ``/usr/bin/time``. Threads pinned as the Makefile sets them:
4 to global route, 8 for routing and the ECO rounds, 4 for revision B's repair, 4 for the
strict antenna check, 8 sign-off jobs a run. The clone was not touched while it ran.

Beside it, in another build folder, revision B's ECO at the same commit ran on metal-06
(record revb-17), with its sign-off signoff-21, from 00:49 to 02:34.

====================================  ==================  ===========================
Step                                  From, to            Time
====================================  ==================  ===========================
The base (route-15)                   00:49:58, 02:15:33  1 h 25 min 35 s
The base's own checks                 02:15:25, 02:16:15  beside
Revision A's metal ECO (metal-07)     02:15:33, 02:20:54  5 min 21 s
Revision A's own checks               02:19:41, 02:37:25  beside (antenna_strict 16 min)
Revision A's sign-off (signoff-22)    02:20:54, 03:18:08  57 min
Revision B's ECO (revb-18)            02:20:45, 02:57:51  37 min 6 s
Revision B's own checks               02:57:41, 03:13:23  beside (antenna_strict 15 min)
Revision B's sign-off (signoff-23)    02:57:51, 03:55:25  57 min 34 s
Revision A's release (release-a-08)   03:18:08, 03:34:56  16 min 48 s
Revision B's release (release-b-08)   03:55:25, 04:12:10  16 min 45 s
The make                              00:49:58, 04:12:18  3 h 22 min 20 s (12,140 s)
====================================  ==================  ===========================

Stage times of the base (seconds): synthesis 52, floorplan 5, scan 6, grid 15, placement 253,
repair 466, stitch 68, clock tree 228 and its repair 222, global route 407, detailed route 837,
ECO rounds 947, 338, 573 (with the SRAM clock stage, 67) and 369, finish 102, report 56, GDS 8.
Revision B's: start 3 + 23, repair 92, route 1,060, repair2 22 + 73, route2 627, finish 108,
extraction 24, report 60, GDS 10.

What the layouts are
~~~~~~~~~~~~~~~~~~~~

- route-15, the base, equals route-14 (the make at e93e6ae) byte for byte in its final DEF
  and in its timing report (record route-14 compares route-14 with route-13). Its third ECO
  round ran the changed eco_route.tcl and ended its antenna rounds at 0 nets, taking no diode
  away.
- metal-07, revision A, equals metal-06 byte for byte in its final DEF: the committed patch on
  six spares, 0 cells added, removed, moved or resized, 21 nets rerouted.
- revb-18, revision B, equals revb-17 byte for byte in its final DEF: 712 cells added (541
  buffers, 106 delay cells, 65 diodes), none resized or moved, both routes ending at 0
  antenna nets.

Verdicts::

   SIGNOFF OPEN kerrera_rdp (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   SIGNOFF FAIL kerrera_rdp (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
   SIGNOFF OPEN kerrera_rdp_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   SIGNOFF FAIL kerrera_rdp_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

- signoff-22 and signoff-23 wrote runs/signoff.csv anew.
- signoff-22 (revision A): setup +0.042 ns, hold +0.047 ns (fast corner), frozen 9 of 9 with
  0 cells changed and 21 nets rerouted, equivalence and rtl against the CR-1 RTL, antenna,
  DRC (3,416 s) and LVS (951 s) pass; 97.43 mW; IR drop VSS 0.224%.
- signoff-23 (revision B): setup +0.182 ns, hold +0.018 ns at the fast corner with 0.06 ns
  of uncertainty, frozen 4 of 4, equivalence with the CR-1 netlist, antenna, DRC (3,444 s) and
  LVS (891 s) pass; 647 cells added as the command counts them (the 65 diodes aside); 97.75 mW.
- The mutant check of each run: 25 of 30 (at least 85% needed) and 15 of 20 in control logic,
  with the same ten survivors as before (README, section Surviving mutants). Mutant 10 is
  proved equal by ``make mutant-proof`` (record mutant-proof), which the command's own proof
  leaves undecided.
- release-a-08: DRC 962 s and LVS 935 s; record 17 of 17 within bounds; frozen passes.
- release-b-08: DRC 982 s and LVS 986 s; record 17 of 17 within bounds; equivalence and frozen pass.
- Every own check of the base, revision A and revision B passed, the strict antenna check of
  both revisions' GDS among them (0 of 31 rules failed).
- make ended with status 2: the targets release-a and release-b failed, and nothing else.

Views and integration figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j4 views`` in the same clone after the make, from 04:13 to 04:19 (358 s), exit status
0::

   views-a: 20 views in build/views/a, read back
   views-a: func Liberty against flat timing, largest difference -2.1 ps at fast (clock to output, latest, bc_out_data[72]), 0 figures outside the tolerance or missing
   views-a: shift Liberty against flat timing, largest difference -2.0 ps at slow (clock to output, earliest, bc_out_data[72]), 0 figures outside the tolerance or missing
   views-a: pg.v, 248184 instances of 59 cells read by yosys, 496379 supply pins, 0 problems
   views-b: 20 views in build/views/b, read back
   views-b: func Liberty against flat timing, largest difference -1.9 ps at slow (clock to output, latest, bc_out_data[45]), 0 figures outside the tolerance or missing
   views-b: shift Liberty against flat timing, largest difference -1.9 ps at slow (clock to output, latest, bc_out_data[45]), 0 figures outside the tolerance or missing
   views-b: pg.v, 248449 instances of 59 cells read by yosys, 496909 supply pins, 0 problems

``make integration-figures`` then ran on metal-07's and revb-18's final databases, exit
status 0; the integration notes give its figures.

Commits after 9bcf3ea change records and documents only, which no stage reads.

The first make, at commit 62b5980
---------------------------------

``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean clone of the repository, with
build/ a link to an empty folder under /var/cache, started at 14:52:11 on 2026-12-23 at commit
7c479ab, timed by ``/usr/bin/time``. Threads pinned as the Makefile sets them: 4 to global
route, 8 for routing and the ECO rounds, 4 for revision B's repair, 8 sign-off jobs a run.

- While the base was routing, the clone was checked out at 42c5b62 (15:16:47) and 21496fa
  (15:21:39). Both commits changed only the metal ECO's final stage, revision B's repair, the
  rule of ``make integration-figures`` and records, which no stage of the base reads.
- At 16:24, with the base finished and its own checks passed, the make was stopped in the
  metal ECO's first step, because a trial of revision B (record revb-14) had shown revision
  A's database without the base's supply rules. The clone was checked out at commit 62b5980,
  which copies them, and the same make was started again in the same build folder at
  16:24:52. The base's stages hashed the same inputs and did not run again; everything from
  the metal ECO on ran at 62b5980. This is the commit of the layouts below.

====================================  ==================  ===========================
Step                                  From, to            Time
====================================  ==================  ===========================
The base (route-13)                   14:52:11, 16:23:48  1 h 31 min 37 s
The base's own checks                 16:23:48, 16:24:26  beside
Revision A's metal ECO (metal-05)     16:24:52, 16:28:42  3 min 50 s
Revision A's own checks               16:28:42, 16:29:40  beside
Revision A's sign-off (signoff-17)    16:29, 17:24:34     55 min
Revision B's ECO (revb-15)            16:28:42, 17:10:09  41 min 27 s
Revision B's own checks               17:10:09, 17:10:20  beside
Revision B's sign-off (signoff-18)    17:10:20, 18:06:58  56 min 38 s
Revision A's release (release-a-07)   17:24:34, 17:41:21  16 min 47 s
Revision B's release (release-b-07)   18:06:58, 18:23:45  16 min 47 s
The make, as started again            16:24:52, 18:23:51  1 h 59 min (7,139 s)
From the first start to the end       14:52:11, 18:23:51  3 h 31 min 40 s
====================================  ==================  ===========================

Stage times of the base, the metal ECO and revision B's ECO are in records route-13, metal-05
and revb-15.

Verdicts::

   SIGNOFF OPEN kerrera_rdp (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   SIGNOFF FAIL kerrera_rdp (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
   SIGNOFF OPEN kerrera_rdp_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   SIGNOFF FAIL kerrera_rdp_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

- signoff-17 and signoff-18 wrote runs/signoff.csv anew.
- The mutant check of each run: 25 of 30 (at least 85% needed) and 15 of 20 in control logic,
  with the same ten survivors as on the CR-1 RTL before (README, section Surviving mutants).
  Mutant 10 is proved equal by ``make mutant-proof`` (record mutant-proof), which the
  command's own proof leaves undecided.
- release-a-07: DRC 986 s and LVS 954 s; record 17 of 17 within bounds; frozen passes.
- release-b-07: DRC 993 s and LVS 971 s; record within bounds; equivalence and frozen pass.
- Every own check of the base, revision A and revision B passed.
- make ended with status 2: the targets release-a and release-b failed, and nothing else.

Views and integration figures of the first make
-----------------------------------------------

``make -j4 views`` in the same clone after the make, from 18:23:51 to 18:30:03 (372 s),
exit status 0::

   views-a: 20 views in build/views/a, read back
   views-a: func Liberty against flat timing, largest difference -2.0 ps at typ (clock to output, latest, bc_out_data[72]), 0 figures outside the tolerance or missing
   views-a: shift Liberty against flat timing, largest difference -2.1 ps at fast (clock to output, latest, bc_out_data[72]), 0 figures outside the tolerance or missing
   views-a: pg.v, 248179 instances of 59 cells read by yosys, 496369 supply pins, 0 problems
   views-b: 20 views in build/views/b, read back
   views-b: func Liberty against flat timing, largest difference -2.0 ps at slow (clock to output, latest, bc_out_data[45]), 0 figures outside the tolerance or missing
   views-b: pg.v, 248443 instances of 59 cells read by yosys, 496897 supply pins, 0 problems

``make integration-figures`` then ran in 7 s, on metal-05's and revb-15's final databases
(423 signal pins, TopMetal1 straps of 6.0 um on a 151.2 um pitch, 21 VDD and 22 VSS).

What changed since release 1.1, up to the first make
----------------------------------------------------

- Change CR-1 in the RTL, the documents, the model and the bench (record bench-cr1).
- Spare cells in the base layers (records route-11 to route-13), and revision A as the base
  with CR-1 made in metal on six of them (records metal-01 to metal-05; metal-04 is in record
  revb-14).
- The flow's ECO rounds hold the cells that keep their master; the clock tree's skew trim goes
  ahead of a leaf's own buffer (record route-12).
- Revision B's ECO buffers after the driver where a frozen load cannot move, removes new
  diodes that would break the fanout limit and numbers the diodes again; revision A's database
  carries the base's clock pin types and supply rules (records revb-11 to revb-15).
