Release runs
============

Release 1.0 is named only when ``signoff run --release`` gives SIGNOFF PASS for both
kerrera_rdp and kerrera_rdp_eco on layouts that one commit rebuilds. It has not been named.

release-a-01: revision A
------------------------

``signoff run signoff/kerrera_rdp.toml -j 8 -D flow=build/flow --release --out
build/signoff/release`` (the command of ``make release-a``) on route-04, in the clean
checkout of commit 509f0fe, from 22:52 to 23:36 on 2026-12-21 (43.5 min), beside signoff-05
and signoff-06. Its verdict was SIGNOFF PASS with 31 checks passed, record among them
(17 of 17 figures within 2% of runs/signoff.csv as it stood then, signoff-04's figures of
route-03). DRC took 2,569 s and LVS 2,391 s.

release-b-01: revision B
------------------------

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

What these runs do not give
---------------------------

- The logs and report.json of both runs were lost with the machine that ran them; the
  figures above are those read from their output while they ran.
- The layouts they judged were not built from an empty build folder in one make: route-04
  is route-03's stages (built from empty at c89f9f1) with its SRAM clock stage, finish and
  GDS run at 509f0fe (record route-04).
