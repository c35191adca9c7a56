Full sign-off of route-04
=========================

``signoff run signoff/kerrera_rdp.toml -j 8 -D flow=build/flow --record --out
build/signoff/full`` (the command of ``make signoff-a-run SIGNOFF_RECORD=--record``, run
directly) judged the layout of route-04 in a clean checkout of commit 509f0fe, beside
revision B's ECO, revision B's sign-off and the release run of revision A. It covers func
and shift at the slow, typical and fast corners, with the workload's power and the static IR
drop fed at the TopMetal2 crossings (signoff/kerrera_rdp.power.toml, which the own
feed-point check found equal to the points written from route-04's grid). It ran from 21:01
to 23:07, 2 h 06 min.

Its verdict is SIGNOFF PASS: 30 checks pass, and frozen, rebuilt, levels and record do not
apply (the run records)::

   PASS  lvs          12 of 12 items passed, 1979 s
   PASS  drc          3 of 3 items passed, 7484 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 24 s
   SIGNOFF PASS kerrera_rdp: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures are in ``runs/signoff.csv``, which it wrote.

=====================================  ===================  ==================
Check                                  signoff-04           signoff-05
                                       (route-03)           (route-04)
=====================================  ===================  ==================
Setup, both modes, every corner        +0.106 ns            +0.106 ns
Hold, both modes, every corner         +0.049 ns            +0.033 ns
Slew at slow (limit 1.5 ns)            pass                 pass, worst 1.343 ns
Clock-pin slew at typical (150 ps)     141 ps               141 ps
Port registers against the mean        pass                 pass, worst 0.175 ns
Power, typical corner, workload        96.2 mW              96.23 mW
Static IR drop VDD / VSS               0.29% (3.44 mV),     0.18% / 0.29%
                                       worst rail           (2.17 / 3.44 mV)
Lines, branches covered                99.78%, 98.50%       99.78%, 98.50%
Mutants caught, all / control          86.7%, 75%           86.7%, 75%
Bench, gatesim, equivalence, rtl       pass                 pass
Crossings, structure, placement        pass                 pass
Routing, antennas                      pass                 pass
LVS                                    pass (2,284 s)       pass (1,979 s)
DRC                                    pass (9,065 s)       pass (7,484 s)
Own faults                             8 of 8 pass          8 of 8 pass
=====================================  ===================  ==================

Hold is 0.016 ns lower than on route-03: the SRAM clock stage delayed six SRAMs by 0.13 to
0.32 ns and repaired the hold at their inputs on estimated wires (record route-04).

Own checks
----------

``make signoff-a-checks`` ran the flow's own checks on the same layout (the feed-point check
a second time with FLOW_DIR given, after the first make stopped on the Makefile's fault that
commit 4247bd8 mends):

- skew: rx_clk 0.523 ns, tx_clk 0.517 ns, hclk 0.411 ns at the slow corner (limit 0.6 ns),
  0.223, 0.216 and 0.167 ns at the fast corner; 22 SRAM clock pins on the trees
- hold buffers 787 cells, 12,851 um2, 1.12% of the standard cells (limit 8%)
- utilization 51.99% (52% planned), die 3,250.80 x 1,625.40 um at an aspect of 2.0000,
  pin sides as planned
- scan shift through the 8 chains, 7,732 flops, 0 bits wrong
- four-state reset: 68 samples of 7 control outputs, none unknown
- feed points equal to signoff/kerrera_rdp.power.toml

Every own check passes.

What this run does not cover
----------------------------

- DRC reads the SRAMs as black boxes and checks no density.
- The build folder was not empty: synthesis to the second ECO round are route-03's, built
  from empty at c89f9f1, and make ran the SRAM clock stage, the finish and the GDS at
  509f0fe (record route-04).
