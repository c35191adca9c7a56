Sign-off of revb-08 (revision B of release 1.0)
===============================================

``signoff run signoff/kerrera_rdp_eco.toml -j 8 -D reva=build/flow -D revb=build/revb
--record --out build/signoff/revb``, run by ``make -k -j4 signoff SIGNOFF_RECORD=--record``
(target signoff-b-run) in the clean checkout of commit c1825ca that built route-08 and revb-08
from an empty folder. It ran from 14:50:37 to 15:40:19 on 2026-12-22 (49 min 42 s), beside
revision A's sign-off and release runs. Its configuration names revision B's SDCs, 0.06 ns of
hold uncertainty on every clock, the 1.0 ns transition limit, revision A's synthesized
netlist for equivalence, and route-08's final database as the start of the [frozen] table.

Its verdict is SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 2978 s
   PASS  faults       8 of 8 items passed, 3 s
   SIGNOFF PASS kerrera_rdp_eco: 31 passed; not applicable: rebuilt, levels, record

Figures from its report.json, with signoff-08 (revb-07) beside them:

=====================================  ====================  ======================================
Check                                  signoff-08 (revb-07)  signoff-12 (revb-08)
=====================================  ====================  ======================================
Setup, both modes, every corner        +0.195 ns             +0.195 ns (func, slow),
                                                             u_branch_metric to u_viterbi_a
Hold at 0.06 ns, every corner          +0.031 ns (fast)      +0.031 ns (fast), u_queue_v1
                                                             read_address[0] to SRAM B_ADDR[0]
Slew at 1.0 ns, capacitance, fanout    0 pins over           0 pins over; worst slew 0.883 ns
                                                             (output13562/A, slow)
Clock-pin slew at typical (150 ps)     118 ps                118 ps
Port registers against the mean        worst 0.184 ns        worst 0.184 ns (hclk, slow)
Power, typical corner, workload        96.28 mW              96.28 mW
Static IR drop VDD / VSS               0.175% / 0.197%       0.175% / 0.197% (2.10 / 2.37 mV)
Equivalence with revision A's netlist  proved                proved: 183 outputs, 7,732 registers,
                                                             3,300 macro inputs
Frozen (clock tree, pins, outline,     0 changes in each     0 changes in each
logic)
LVS                                    pass (980 s)          pass (759 s), 247,612 instances,
                                                             72,601 nets, 425 ports
DRC                                    pass (3,428 s)        pass (2,978 s), 862 rules
Own faults                             8 of 8 pass           8 of 8 pass
=====================================  ====================  ======================================

The 15 figures that it wrote to runs/signoff.csv equal those that signoff-08 wrote (cell area
1,168,550 um2, wire length 4.785 m, 40,266 timed and 11,078 excepted endpoints).

The sdc check passes 24 of 24 items, with two notes:

- nothing fails under the pending row ``kerrera_rdp_eco:sdc:uncertainty/*``. The row stays,
  since the configuration's hclk entry still binds nothing (record tools-hclk-binding);
- the design description's flow SDC is constraints/func.sdc, which the configuration's
  func mode does not list. design.json names revision A's SDC; revision B's stages run with
  eco/func.sdc, which the Makefile passes to them.

What this run does not cover
----------------------------

- DRC reads the SRAMs as black boxes and checks no density.
- rtl compares the netlist with the RTL with scan_en and test_mode at 0 only.
- hclk's hold uncertainty of 0.06 ns (signoff/pending; flow/checks/revb_sdc.py holds it).
