Sign-off of route-10 (revision A of release 1.1)
================================================

``signoff run signoff/kerrera_rdp.toml -j 8 -D flow=build/flow --record --out
build/signoff/full``, run by ``make -k -j4 signoff SIGNOFF_RECORD=--record`` (target
signoff-a-run) in the clean checkout of commit 3d64ce7 that built route-10 from an empty
folder. It ran from about 00:13 to 01:06:44 on 2026-12-23 (53 min), beside revision B's ECO
(revb-10), revision B's sign-off run (signoff-14), views-a and views-b, and revision A's own
checks. It covers func and shift at the slow, typical and fast corners, with the workload's
power and the static IR drop fed at the TopMetal2 crossings. The bench has twelve runs, the
handover run among them.

Its verdict is SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 3170 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 12 s
   SIGNOFF PASS kerrera_rdp: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures from its report.json, with signoff-11 (route-08, release 1.0) beside them:

=====================================  ==================  ======================================
Check                                  signoff-11          signoff-13 (route-10)
                                       (route-08)
=====================================  ==================  ======================================
Setup, both modes, every corner        +0.080 ns           +0.159 ns (func, slow),
                                                           u_queue_e1.rd_cell_avail to
                                                           u_queue_v0.rd_cell_avail
Hold, both modes, every corner         +0.052 ns (fast)    +0.050 ns (func, fast),
                                                           u_queue_e1.sram_data[20] to the
                                                           SRAM's A_DIN[20]
Slew, capacitance, fanout              pass, 0 pins over   pass, 0 pins over; worst slew 0.486 ns
                                                           (slow, SRAM B_DIN)
Clock-pin slew at typical (150 ps)     123 ps              137 ps
Port registers against the mean        worst 0.185 ns      worst 0.187 ns (hclk, slow)
Power, typical corner, workload        96.03 mW            96.07 mW
Static IR drop VDD / VSS               0.175% / 0.202%     0.176% / 0.215% (2.12 / 2.58 mV)
Lines, branches covered                99.78%, 98.50%      99.78%, 98.68%
Mutants caught, all / control          86.7%, 75%          86.7%, 75% (the same nine survivors)
LVS                                    pass (778 s)        pass (847 s), 247,376 instances,
                                                           72,025 nets, 425 ports
DRC                                    pass (2,971 s)      pass (3,170 s), 862 rules
Own faults                             8 of 8 pass         10 of 10 pass (unloaded_cells_buffer
                                                           and views_pg_vdd_on_vss are new)
=====================================  ==================  ======================================

It wrote runs/signoff.csv anew: revision A's setup slack (0.159 ns), hold slack (0.050 ns),
cell area (1,159,944 um2), power (96.07 mW), wire length (4.777 m) and the timed and
excepted endpoints (40,254 and 11,054) changed against release 1.0's record.

What this run does not cover
----------------------------

- DRC reads the SRAMs as black boxes and checks no density.
- rtl compares the netlist with the RTL with scan_en and test_mode at 0 only.
- Power takes activity from a run without cell delays, so glitch power is left out.
