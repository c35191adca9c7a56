Sign-off of revb-07 (revision B of release 1.0)
===============================================

``signoff run signoff/kerrera_rdp_eco.toml -j 8 -D reva=build/flow -D revb=build/revb
--record --out build/signoff/revb``, run by ``make -k -j4 signoff SIGNOFF_RECORD=--record``
(target signoff-b-run) in the clean checkout of commit 4388a98 that built route-07 and revb-07
from an empty folder. It ran from 04:50:45 to 05:47:57 on 2026-12-22 (57 min 12 s), beside
revision A's sign-off run and revision B's release run and own checks. Its configuration
names revision B's SDCs, 0.06 ns of hold uncertainty on every clock, the 1.0 ns transition
limit, revision A's synthesized netlist for equivalence, and route-07's final database as the
start of the [frozen] table.

Its verdict is SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 3428 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 3 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kerrera_rdp_eco: 31 passed; not applicable: rebuilt, levels, record

=====================================  ==========================================
Check                                  signoff-08 (revb-07)
=====================================  ==========================================
Setup, both modes, every corner        +0.195 ns
Hold at 0.06 ns, every corner          +0.031 ns (fast corner)
Slew at 1.0 ns, capacitance, fanout    0 pins over; worst slew 0.883 ns (output13562/A, slow)
Clock-pin slew at typical (150 ps)     118 ps
Port registers against the mean        worst 0.184 ns (hclk)
Power, typical corner, workload        96.28 mW
Static IR drop VDD / VSS               0.175% / 0.197% (2.10 / 2.37 mV)
Equivalence with revision A's netlist  proved: 183 outputs, 7,732 registers, 3,300 macro inputs
Frozen (clock tree, pins, outline,     0 changes in each
logic)
Bench, gatesim, rtl, coverage,         pass
mutants
LVS                                    pass (980 s)
DRC                                    pass (3,428 s)
Own faults                             8 of 8 pass
=====================================  ==========================================

Its figures are in runs/signoff.csv, which it wrote (cell area 1,168,550 um2, wire length
4.785 m, 40,266 timed and 11,078 excepted endpoints).

The sdc check passes 24 of 24 items and notes that nothing fails under the pending row
``kerrera_rdp_eco:sdc:uncertainty/*``. The row stays: the sdc check alone with revision A's SDCs
(``--only sdc -D sdc=constraints``, on revb-07) still fails rx_clk and tx_clk hold
uncertainty at 0.04 ns and passes hclk's, so the configuration's hclk entry still binds
nothing, and flow/checks/revb_sdc.py holds hclk at 0.06 ns (it passes on revb-07).

What this run does not cover
----------------------------

- DRC reads the SRAMs as black boxes and checks no density.
- rtl compares the netlist with the RTL with scan_en and test_mode at 0 only.
