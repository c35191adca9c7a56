Release 1.0
===========

Release 1.0 is named only when ``signoff run --release`` gives SIGNOFF PASS for both
kerrera_rdp and kerrera_rdp_eco on layouts that one commit rebuilds. Release 1.0 is commit
c1825ca. One ``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of that
commit, from an empty build folder, rebuilt both revisions (route-08 and revb-08), ran both
recording sign-off runs (signoff-11 and signoff-12) and every own check of both revisions,
and then both release runs (release-a-05 and release-b-05), which give SIGNOFF PASS with
``--release`` for both revisions.

The make of commit c1825ca
--------------------------

``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean clone of the repository, checked
out at commit c1825ca, with build/ a link to an empty folder under /var/cache, started at
13:02:24 on 2026-12-22 and timed by ``/usr/bin/time``. Threads pinned as the Makefile sets
them: 4 to global route, 8 for routing and the ECO rounds, 4 for revision B's repair, 8
sign-off jobs a run. No other build ran on the machine; a scratch checkout ran sign-off's
sdc check alone four times from 14:10 to 14:46 (record tools-hclk-binding), and the CI
dry run of another commit ran from 15:18 to 15:25. Times by stage, from the stage logs'
``*.time`` files and the sign-off output folders:

====================================  ==================  ===========
Step                                  From, to            Time
====================================  ==================  ===========
Revision A's flow (route-08)          13:02:24, 14:11:50  1 h 9 min
Revision B's SDC check                13:02:24            beside
Revision A's own checks               14:11:42, 14:12:33  beside
Revision A's sign-off (signoff-11)    14:12:29, 15:02:10  49 min 41 s
Revision B's ECO (revb-08)            14:11:50, 14:50:36  38 min 46 s
Revision B's own checks               14:50:29, 14:50:37  beside
Revision B's sign-off (signoff-12)    14:50:37, 15:40:19  49 min 42 s
Revision A's release (release-a-05)   15:02:15, 15:14:41  12 min 26 s
Revision B's release (release-b-05)   15:40:26, 15:54:27  14 min 1 s
The whole make                        13:02:24, 15:54:32  2 h 52 min (10,328 s)
====================================  ==================  ===========

Stage times of the flow and the ECO are in records route-08 and revb-08.

Verdicts in the make::

   SIGNOFF PASS kerrera_rdp: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS kerrera_rdp_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kerrera_rdp: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kerrera_rdp_eco: 32 passed; not applicable: rebuilt, levels

- signoff-11 and signoff-12 wrote runs/signoff.csv equal to what signoff-07 and signoff-08
  had written (records signoff-11 and signoff-12).
- Own checks of both revisions: all pass (records route-08 and revb-08).
- release-a-05: DRC 682 s and LVS 684 s; record 17 of 17 figures within bounds. A release
  run skips the kit's extra DRC rules for a design of over 10,000 cells.
- release-b-05: DRC 832 s and LVS 826 s; record 17 of 17 figures within bounds; equivalence and the frozen table pass.
- The make ended with exit status 0.

History
-------

The make of commit 4388a98
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j4 signoff SIGNOFF_RECORD=--record`` in a clean checkout of commit 4388a98 with an
empty build folder (a link to a folder under /var/cache), started at 02:37:52 on 2026-12-22,
pinned at 4 threads to global route, 8 for routing and the ECO, 4 for revision B's repair and
8 sign-off jobs. Other runs shared the machine: the stopped build of commit a269a32
(route-06) until 02:58, and in a second checkout a third ECO round, revision B's ECO and the
views until 04:33. Times by stage:

====================================  ==================  ===========
Step                                  From, to            Time
====================================  ==================  ===========
Revision A's flow (route-07)          02:37:52, 04:02:46  1 h 25 min
Revision B's SDC check                02:37:53            beside
Revision A's own checks               04:02:35, 04:03:50  beside
Revision A's sign-off (signoff-07)    04:04:03, 05:03:48  59 min 45 s
Revision A's release (release-a-02)   04:04, 04:25:45     about 22 min
Revision B's ECO (revb-07)            04:02:53, 04:50:43  47 min 50 s
Revision B's own checks               04:50:35, 04:50:47  beside
Revision B's sign-off (signoff-08)    04:50:45, 05:47:57  57 min 12 s
Revision B's release (release-b-02)   04:51, 05:07:18     about 16 min
The whole make                        02:37:52, 05:48:03  3 h 10 min (11,411 s)
====================================  ==================  ===========

Stage times of the flow and the ECO are in records route-07 and revb-07.

Verdicts in the make:

- signoff-07 (revision A, records): SIGNOFF PASS, 30 passed (record signoff-07).
- signoff-08 (revision B, records): SIGNOFF PASS, 31 passed (record signoff-08).
- Own checks of both revisions: all pass (records route-07 and revb-07).
- release-a-02: SIGNOFF FAIL, 30 passed, record failed::

     fail excepted_endpoints: 11052, recorded as 11058 (within 0.02)

- release-b-02: SIGNOFF FAIL, 31 passed, record failed::

     fail excepted_endpoints: 11078, recorded as 11060 (within 0.02)

Both release runs started as soon as their layouts were built, beside the recording runs,
and so compared the new layouts with runs/signoff.csv as committed, the figures of route-04
(signoff-05) and revb-04 (signoff-06). The new netlist has 6 fewer excepted endpoints in
revision A and 18 more in revision B. Every other figure was within the record's bounds.
The Makefile orders each release run after its revision's recorded run since (with
``SIGNOFF_RECORD`` set); the make of 4388a98 did not have that order.

Release runs after the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same build folder, after each recording run had written runs/signoff.csv, the same
release command was run again by hand (not by make), with an output folder of its own:

- release-a-03: ``signoff run signoff/kerrera_rdp.toml -j 8 -D flow=build/flow --release
  --out build/signoff/release_again``, 05:04:17 to 05:19:15 (898 s): SIGNOFF PASS,
  31 passed, record 17 of 17.
- release-b-03: ``signoff run signoff/kerrera_rdp_eco.toml -j 8 -D reva=build/flow -D revb=build/revb
  --release --out build/signoff/revb_release_again``, from 05:48:19: killed by the kernel's
  out-of-memory killer after 984 s (``Out of memory: Killed process ... (python3) ...
  anon-rss:7484044kB``), while two sign-off runs of a second make (below) shared the 47 GB
  of the machine. No verdict; every check that had ended had passed.

A second make on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 05:51 the same ``make -k -j4 signoff SIGNOFF_RECORD=--record`` was started again in the
same checkout, updated to commit c1825ca, whose only change to a make input is the order of
the release runs after the recorded runs. make found every stage of both layouts up to date
(no stage ran) and ran:

====================================  ==================  ===========
Run                                   From, to            Time
====================================  ==================  ===========
signoff-09 (revision A, records)      05:49:54, 06:49:42  59 min 48 s
signoff-10 (revision B, records)      05:49:54, 06:50:02  1 h 0 min
release-a-04 (revision A)             06:49:47, 07:04:33  14 min 46 s
release-b-04 (revision B)             06:50:12, 07:05:01  14 min 49 s
The whole make                        05:49:52, 07:05:07  1 h 15 min (4,515 s)
====================================  ==================  ===========

Verdicts::

   SIGNOFF PASS kerrera_rdp: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS kerrera_rdp_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS kerrera_rdp: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kerrera_rdp_eco: 32 passed; not applicable: rebuilt, levels

signoff-09 and signoff-10 wrote runs/signoff.csv equal to what signoff-07 and signoff-08
had written. In release-a-04 DRC took 805 s and LVS 792 s, in release-b-04 871 s and 870 s;
a release run skips the kit's extra DRC rules for a design of over 10,000 cells. The make
ended without error.

The layouts that the second make judged were built by the first, from empty, at commit
4388a98; c1825ca changes no input of any stage, and make ran none. The make of c1825ca
above is the single make from an empty folder that this did not give.


release-a-01: revision A of route-04
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kerrera_rdp.toml -j 8 -D flow=build/flow --release --out
build/signoff/release`` (the command of ``make release-a``) on route-04, in the clean
checkout of commit 509f0fe, from 22:52 to 23:36 on 2026-12-21 (43.5 min), beside signoff-05
and signoff-06. Its verdict was SIGNOFF PASS with 31 checks passed, record among them
(17 of 17 figures within 2% of runs/signoff.csv as it stood then, signoff-04's figures of
route-03). DRC took 2,569 s and LVS 2,391 s.

release-b-01: revision B of revb-04
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kerrera_rdp_eco.toml -j 8 -D reva=build/flow -D revb=build/revb
--release --out build/signoff/revb_release`` (the command of ``make release-b``) on revb-04,
in the same checkout, before any run had recorded figures of kerrera_rdp_eco. 31 checks
passed and record failed, since runs/signoff.csv held no row of kerrera_rdp_eco. Its
verdict was therefore SIGNOFF FAIL. Figures that it printed:

=====================================  ==========================
Check                                  release-b-01 (revb-04)
=====================================  ==========================
Setup, both modes, every corner        +0.124 ns
Hold at 0.06 ns, every corner          +0.024 ns (fast corner)
Clock-pin slew at typical (150 ps)     136 ps
Port registers against the mean        pass, worst 0.189 ns
Power, typical corner, workload        96.52 mW
Static IR drop VDD / VSS               0.18% / 0.28% (3.36 mV)
Equivalence with revision A's netlist  proved
Frozen (clock tree, pins, outline)     pass, no change
DRC                                    pass, 2,062 s
LVS                                    pass, 1,902 s
Record                                 fail, no rows to compare
=====================================  ==========================

The figures of kerrera_rdp_eco were then written by signoff-06's ``--record`` (record
signoff-06).

What the runs of route-04 do not give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The logs and report.json of both runs were lost with the machine that ran them; the
  figures above are those read from their output while they ran.
- The layouts they judged were not built from an empty build folder in one make: route-04
  is route-03's stages (built from empty at c89f9f1) with its SRAM clock stage, finish and
  GDS run at 509f0fe (record route-04).
