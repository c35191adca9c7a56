Sign-off of revb-10 (revision B of release 1.1)
===============================================

``signoff run signoff/kerrera_rdp_eco.toml -j 8 -D reva=build/flow -D revb=build/revb
--record --out build/signoff/revb``, run by ``make -k -j4 signoff SIGNOFF_RECORD=--record``
(target signoff-b-run) in the clean checkout of commit 3d64ce7 that built route-10 and
revb-10 from an empty folder. It ran from 00:48:11 to 01:39:28 on 2026-12-23 (51 min), beside
revision A's sign-off run (signoff-13), views-b and revision A's release run (release-a-06).
This is the first sign-off of revision B against its own locked limits
(signoff/kerrera_rdp_eco.limits.toml): 0.06 ns of hold uncertainty on rx_clk, tx_clk and hclk,
and a maximum transition of 1.0 ns.

Its verdict is SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 3073 s
   SIGNOFF PASS kerrera_rdp_eco: 31 passed; not applicable: rebuilt, levels, record

Figures from its report.json, with signoff-12 (revb-08, release 1.0) beside them:

=====================================  ==================  ======================================
Check                                  signoff-12          signoff-14 (revb-10)
                                       (revb-08)
=====================================  ==================  ======================================
Setup, both modes, every corner        +0.195 ns           +0.091 ns (func, slow),
                                                           u_queue_v2.rd_cell_avail to
                                                           u_queue_e1.rd_cell_avail
Hold at 0.06 ns, both modes            +0.031 ns (fast)    +0.028 ns (func, fast),
                                                           u_deinterleaver.write_data[7] to the
                                                           SRAM's A_DIN[7]
Hold uncertainty in the SDCs           rx_clk and tx_clk   every clock, both modes, at least
                                       bound; hclk not     0.06 ns (sdc: uncertainty/func and
                                                           uncertainty/shift pass)
Slew, capacitance, fanout              pass, 0 pins over   pass, 0 pins over; worst slew 0.491 ns
                                                           (slow, SRAM B_BM)
Clock-pin slew at typical (150 ps)     118 ps              131 ps
Port registers against the mean        worst 0.184 ns      worst 0.187 ns (hclk, slow)
Power, typical corner, workload        96.28 mW            96.32 mW
Static IR drop VDD / VSS               0.175% / 0.197%     0.176% / 0.204% (2.12 / 2.45 mV)
Equivalence with route-10's netlist    proved              proved: 183 outputs, 7,732 registers,
                                                           3,300 SRAM inputs
Frozen table                           pass                pass: clock tree, pins, outline and
                                                           logic unchanged
LVS                                    pass (759 s)        pass (850 s), 247,631 instances,
                                                           72,609 nets, 425 ports
DRC                                    pass (2,978 s)      pass (3,073 s), 862 rules
=====================================  ==================  ======================================

It wrote revision B's lines of runs/signoff.csv anew: setup slack 0.091 ns, hold slack
0.028 ns, cell area 1,168,813 um2, power 96.32 mW, wire length 4.785 m, 40,256 timed and
11,058 excepted endpoints.

What this run does not cover
----------------------------

- DRC reads the SRAMs as black boxes and checks no density.
- rtl compares the netlist with the RTL with scan_en and test_mode at 0 only.
- The scan shift and four-state reset checks run on revision A only, since the ECO keeps its
  flops, chains and logic (equivalence and the frozen table above).
