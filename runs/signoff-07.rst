Sign-off of route-07 (revision A of release 1.0)
================================================

``signoff run signoff/kerrera_rdp.toml -j 8 -D flow=build/flow --record --out
build/signoff/full``, run by ``make -k -j4 signoff SIGNOFF_RECORD=--record`` (target
signoff-a-run) in the clean checkout of commit 4388a98 that built route-07 from an empty
folder. It ran from 04:04:03 to 05:03:48 on 2026-12-22 (59 min 45 s), beside revision B's ECO,
revision A's release run and revision A's own checks. It covers func and shift at the slow,
typical and fast corners, with the workload's power and the static IR drop fed at the
TopMetal2 crossings.

Its verdict is SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 3568 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 18 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kerrera_rdp: 30 passed; not applicable: frozen, rebuilt, levels, record

=====================================  ==================  ==================
Check                                  signoff-05          signoff-07
                                       (route-04)          (route-07)
=====================================  ==================  ==================
Setup, both modes, every corner        +0.106 ns           +0.080 ns, u_queue_e1.rd_cell_avail to
                                                           u_queue_v0.rd_cell_avail
Hold, both modes, every corner         +0.033 ns           +0.052 ns (fast)
Slew, capacitance, fanout              pass                pass, 0 pins over
Clock-pin slew at typical (150 ps)     141 ps              123 ps
Port registers against the mean        worst 0.175 ns      worst 0.185 ns (hclk)
Power, typical corner, workload        96.23 mW            96.03 mW
Static IR drop VDD / VSS               0.18% / 0.29%       0.175% / 0.202%
                                                           (2.10 / 2.42 mV)
Lines, branches covered                99.78%, 98.50%      99.78%, 98.50%
Mutants caught, all / control          86.7%, 75%          86.7%, 75%
Bench, gatesim, equivalence, rtl       pass                pass
Crossings, structure, placement        pass                pass
Routing, antennas                      pass                pass, 0 violations
LVS                                    pass (1,979 s)      pass (1,100 s), 247,350 instances
DRC                                    pass (7,484 s)      pass (3,568 s), 862 rules
Own faults                             8 of 8 pass         8 of 8 pass
=====================================  ==================  ==================

Its figures are in runs/signoff.csv, which it wrote (cell area 1,159,458 um2, wire length
4.777 m, 53,336 synthesized cells, 40,253 timed and 11,052 excepted endpoints).

What this run does not cover
----------------------------

- DRC reads the SRAMs as black boxes and checks no density.
- rtl compares the netlist with the RTL with scan_en and test_mode at 0 only.
- Power takes activity from a run without cell delays, so glitch power is left out.
