Signoff-16: revision A (metal-03) against revision A's limits
=============================================================

``signoff run signoff/kerrera_rdp.toml -j 8 -D base=build/flow -D flow=build/metal --out
build/signoff/full`` at 13:11 on 2026-12-23, on metal-03 (revision A: route-12 with change
CR-1 in metal), at commit 9a40233 less its signoff/pending change. It was run directly, not by
make, because make would have rebuilt the base after flow/scripts/eco_route.tcl changed
(record route-12). It was not a recording run.

The run ended at 14:02 with::

   SIGNOFF FAIL kerrera_rdp (not signed off): 29 passed; failed: clocks, record; open: mutants;
        not applicable: rebuilt, levels

Checks of note::

   PASS  frozen       9 of 9 items passed, 245 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  electrical   19 of 19 items passed, 146 s
   FAIL  clocks       22 of 23 items passed, 366 s
        fail pending/slew/*: nothing fails under the pending row kerrera_rdp:clocks:slew/*: remove the row
   PASS  equiv        6 of 6 items passed, 588 s
   PASS  rtl          6 of 6 items passed, 816 s
   PASS  lvs          12 of 12 items passed, 911 s
   OPEN  mutants      1 of 2 items passed, 886 s

- Passed: lock, design, size, structure, antenna, placement, crossings, grid, electrical,
  parasitics, slack (42 of 42), corners, frozen (9 of 9, with [frozen] keeping base_layers,
  placement, clock_tree, pins, pin_order, outline and ports, and TopVia1 and TopMetal1
  unchanged), coverage, bench (17 of 17), constrained, exceptions, sdc, macros, gatesim,
  power, routing, equiv (6 of 6, against the CR-1 RTL's synthesized netlist), rtl (6 of 6),
  ir and lvs (12 of 12).
- clocks failed only on its pending row: no clock pin is over the 150 ps slew limit any
  more, so the row kerrera_rdp:clocks:slew/* had to go. With the row removed (and the own
  check's row for tx_clk skew), ``signoff run ... --only clocks --out build/signoff/clocks16``
  gave ``PASS clocks 22 of 22 items passed``, with the worst clock-pin slew at 132.1 ps,
  clock skew 0.514 ns and port skew 0.229 ns by the command's measures.
- mutants stays open under its 'tool:' row, 25 of 30, as in record mutant-proof.
- drc passed in 3,117 s, goals 3 of 3, faults 12 of 12.
- record failed 16 of 17 against release 1.1's record: ``fail excepted_endpoints: 11048,
  recorded as 11054``. Area (1,182,700 um2) and power (97.49 mW) are within its bounds. A
  recording run of the release make renews the record.
- Setup +0.142 ns, hold +0.045 ns, power 97.49 mW at typical on the workload.
