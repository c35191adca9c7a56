Signoff-15: revision A (metal-02) against revision A's limits
==============================================================

``make -k -j4 signoff-a revb`` at 06:49 on 2026-12-23 ran ``signoff run
signoff/kerrera_rdp.toml -j 8 -D base=build/flow -D flow=build/metal --out build/signoff/full``
on metal-02, revision A with change CR-1 in metal on route-11, in 3,462 s of DRC and 61 min
in all. It was not a recording run::

   SIGNOFF FAIL kerrera_rdp (not signed off): 29 passed; failed: clocks, record; open: mutants;
        not applicable: rebuilt, levels

What passed, with its figures:

- frozen, 11 of 11 against the base's final database: base_layers, placement, clock_tree,
  pins, pin_order, outline and ports with 0 changes, and no change on Via4, Metal5, TopVia1
  and TopMetal1. cells_added, cells_removed, cells_moved and cells_resized 0, nets_rerouted
  21.
- equiv (6 of 6) with the changed RTL's synthesized netlist, and rtl (6 of 6) with the CR-1
  RTL, so the inverted TX_HOLD registers and the new hrdata[0] term are proved.
- slack, 42 of 42: setup +0.159 ns (func, slow), hold +0.0097 ns (fast; func +0.0098 ns,
  shift +0.0097 ns), with 0.04 ns of hold uncertainty.
- grid 7 of 7, with every spare's supply pins on VDD and VSS (record metal-02), ir
  (VDD and VSS, 2.62 mV, 0.218%), routing, antenna, lvs (12 of 12), drc (3 of 3), placement,
  electrical, bench 17 of 17, gatesim, coverage, crossings, structure, faults 12 of 12.
- Power 100.5 mW at typical on the workload (release 1.1: 96.07 mW); clock skew at the
  registers 0.580 ns by the command's measure, port skew 0.382 ns.

What failed:

- clocks: 20 of 7,732 clock pins over the 150 ps slew limit at the typical corner, worst
  182.47 ps at u_backchannel_pipe.stage2_data[111]$_DFF_P_/CLK, in func and shift. These pins
  hang on the clock trim buffers that route-11's second ECO round added (record route-11), so
  the base must be built again. The row stands in signoff/pending.
- record: cell area 1,191,311 um2 against release 1.1's recorded 1,159,944 (bound 23,200) and
  power 100.5 mW against 96.07 (bound 1.92). The record is release 1.1's, and this layout
  holds 20,860 um2 of spares and a different repair; a recording run of the release make will
  write the new one.
- mutants: 25 of 30, open under the 'tool:' row of signoff/pending (record bench-cr1).

The base's own checks failed tx_clk skew (0.609 ns at the slow corner by
flow/checks/clock_skew.py, whose measure is not the command's) and passed the rest; revision A's
own checks (spare cells with the six used, unloaded cells, scan shift, four-state reset) and
the feed points passed.
