Release 1.1
===========

Release 1.1 is named only when ``signoff run --release`` gives SIGNOFF PASS for both
kerrera_rdp and kerrera_rdp_eco on layouts that one commit rebuilds. Release 1.1 is commit
3d64ce7. One ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of that
commit, from an empty build folder, rebuilt both revisions (route-10 and revb-10), ran both
recording sign-off runs (signoff-13 and signoff-14) and every own check of both revisions,
and then both release runs (release-a-06 and release-b-06). Revision B is judged against its
own locked limits, and signoff/pending is empty.

The make of commit 3d64ce7
--------------------------

``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean clone of the repository, checked
out at commit 3d64ce7, with build/ a link to an empty folder under /var/cache, started at
22:56:16 on 2026-12-22 and timed by ``/usr/bin/time``. Threads pinned as the Makefile sets
them: 4 to global route, 8 for routing and the ECO rounds, 4 for revision B's repair, 8
sign-off jobs a run. In the same checkout, ``make views-a`` ran once route-10 was finished
and ``make views-b`` once revb-10 was finished, beside the make. Times by stage, from the
stage logs' ``*.time`` files and the sign-off output folders:

====================================  ==================  ===========
Step                                  From, to            Time
====================================  ==================  ===========
Revision A's flow (route-10)          22:56:16, 00:12:48  1 h 16 min
Revision A's own checks               00:12:48            beside
Revision A's sign-off (signoff-13)    00:13, 01:06:44     53 min
Revision B's ECO (revb-10)            00:12:50, 00:48:10  35 min
views-a                               00:17, 00:19:54     173 s
Revision B's own checks               00:48:10            beside
Revision B's sign-off (signoff-14)    00:48:11, 01:39:28    51 min
views-b                               00:59, 01:02:16     175 s
Revision A's release (release-a-06)   01:06:49, 01:20:19    13 min 30 s
Revision B's release (release-b-06)   01:39:35, 01:52:58    13 min 23 s
The whole make                        22:56:16, 01:53:06    2 h 57 min (10,609 s)
====================================  ==================  ===========

Stage times of the flow and the ECO are in records route-10 and revb-10.

Verdicts in the make::

   SIGNOFF PASS kerrera_rdp: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS kerrera_rdp_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kerrera_rdp: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kerrera_rdp_eco: 32 passed; not applicable: rebuilt, levels

- signoff-13 and signoff-14 wrote runs/signoff.csv anew (records signoff-13 and
  signoff-14).
- Own checks of both revisions: all pass, the new unloaded-cell check among them (records
  route-10 and revb-10).
- release-a-06: DRC 742 s and LVS 750 s; record 17 of 17 figures within bounds. A release
  run skips the kit's extra DRC rules for a design of over 10,000 cells.
- release-b-06: DRC 767 s and LVS 759 s; record 17 of 17 figures within bounds; equivalence
  and the frozen table pass.
- views-a and views-b read back every view, the shift-mode Liberty models and pg.v among
  them; ``make views`` after the make found them up to date. ``make integration-figures``
  then ran in 5 s.
- The make ended with exit status 0.

The first make of release 1.1
-----------------------------

The same make at commit d209a34, started at 20:55:10, built route-09, whose third ECO round
left setup at -3.92 ns. It was stopped during revision B's ECO and revision A's sign-off run,
and nothing was recorded from it (record route-09). Commit 3d64ce7 holds the fix.

What changed since release 1.0
------------------------------

- signoff/kerrera_rdp_eco.toml includes revision B's locked limits, so the sign-off judges
  0.06 ns of hold uncertainty on all three clocks (record tools-hclk-binding).
- The scan stitch stage removes the cells that it leaves without a load, and the own check
  unloaded_cells runs on both revisions.
- The third ECO round moves only the cells that it adds or resizes (record route-09).
- The bench has a twelfth run, test=handover.
- ``make views`` writes shift-mode Liberty models and reads kerrera_rdp.pg.v back.
