Sign-off of route-08 (revision A of release 1.0)
================================================

``signoff run signoff/kerrera_rdp.toml -j 8 -D flow=build/flow --record --out
build/signoff/full``, run by ``make -k -j4 signoff SIGNOFF_RECORD=--record`` (target
signoff-a-run) in the clean checkout of commit c1825ca that built route-08 from an empty
folder. It ran from 14:12:29 to 15:02:10 on 2026-12-22 (49 min 41 s), beside revision B's
ECO (revb-08), revision B's sign-off run (signoff-12) and revision A's own checks. It covers
func and shift at the slow, typical and fast corners, with the workload's power and the
static IR drop fed at the TopMetal2 crossings.

Its verdict is SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 2971 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 10 s
   SIGNOFF PASS kerrera_rdp: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures from its report.json, with signoff-07 (route-07) beside them:

=====================================  ==================  ======================================
Check                                  signoff-07          signoff-11 (route-08)
                                       (route-07)
=====================================  ==================  ======================================
Setup, both modes, every corner        +0.080 ns           +0.080 ns (func, slow),
                                                           u_queue_e1.rd_cell_avail to
                                                           u_queue_v0.rd_cell_avail
Hold, both modes, every corner         +0.052 ns (fast)    +0.052 ns (fast), u_rs_decoder.u_chien
                                                           .corrected to stage2_degree[0]/SCD
Slew, capacitance, fanout              pass, 0 pins over   pass, 0 pins over; worst slew 0.424 ns
                                                           (slow, SRAM A_MEN)
Clock-pin slew at typical (150 ps)     123 ps              123 ps
Port registers against the mean        worst 0.185 ns      worst 0.185 ns (hclk, slow)
Power, typical corner, workload        96.03 mW            96.03 mW
Static IR drop VDD / VSS               0.175% / 0.202%     0.175% / 0.202% (2.10 / 2.42 mV)
Lines, branches covered                99.78%, 98.50%      99.78%, 98.50%
Mutants caught, all / control          86.7%, 75%          86.7%, 75% (the same nine survivors)
LVS                                    pass (1,100 s)      pass (778 s), 247,350 instances,
                                                           72,011 nets, 425 ports
DRC                                    pass (3,568 s)      pass (2,971 s), 862 rules
Own faults                             8 of 8 pass         8 of 8 pass
=====================================  ==================  ======================================

The 15 figures that it wrote to runs/signoff.csv equal those that signoff-07 wrote (cell area
1,159,458 um2, wire length 4.777 m, 53,336 synthesized cells, 40,253 timed and 11,052
excepted endpoints).

What this run does not cover
----------------------------

- DRC reads the SRAMs as black boxes and checks no density.
- rtl compares the netlist with the RTL with scan_en and test_mode at 0 only.
- Power takes activity from a run without cell delays, so glitch power is left out.
