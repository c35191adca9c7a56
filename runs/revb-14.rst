Revb-14: revision B's ECO on metal-04
=====================================

Metal-04 is revision A as metal-03, made again at commit 42c5b62 with ``make -o
build/flow/final.gds build/metal/final.gds`` (the base of route-12 read as it stood): only
the metal ECO's stages ran, since flow/scripts/metal_final.tcl changed. It gave 28 master pins
the base's signal type CLOCK and otherwise reported as metal-03 (the same six spares, 0 cells
added, removed, resized or moved, 21 nets rerouted, 0 DRC and antenna violations on the patch
nets). Revision B's ECO then ran on a copy of it, ``make REVA_DIR=<copy> build/revb/final.gds``
from 15:21 on 2026-12-23, and ``make -k REVA_DIR=<copy> signoff-b-checks`` after it.

=================  ========  =================================================================
Stage              Time (s)  Result
=================  ========  =================================================================
11_start           2 + 21    466 pins over 1.0 ns at the slow corner; setup +0.14 ns, hold
                             +0.03 ns fast (eco/func.sdc)
11_repair          75        19 masters with a clock pin frozen (revb-13: 0); 512 slow nets
                             buffered, 0 refused; 103 delay cells: 615 cells added
11_route           965       antenna rounds: 35, 2 and 0 nets; 5 new diodes removed again over
                             the fanout limit; 35 diodes numbered again
11_repair2         81        35 slow nets buffered, 10 delay cells: 45 cells added
11_route2          1,085     antenna rounds: 4, 1 and 0 nets; no diode removed
12_final to gds    191       finish 91, extraction 26, report 64, GDS 10
=================  ========  =================================================================

Flow report of 12_final::

   12_final func  setup     slow  wns     0.21  tns      0.00  failing 0
   12_final func  hold      slow  wns     0.07  tns      0.00  failing 0
   12_final func  hold      fast  wns     0.03  tns      0.00  failing 0
   12_final func  acs u_viterbi_a slow  wns     0.21
   12_final func  acs u_viterbi_b slow  wns     0.34
   12_final func  slew      slow  pins over the slew limit 0
   12_final shift hold      fast  wns     0.03  tns      0.00  failing 0

Every own check of revision B passes::

   PASS changes: 721 cells added, 0 resized, 0 removed, 721 in all, limit 1500
   PASS displacement: 0 of 73496 unchanged cells moved, largest 0.000 um, limit 10.0 um
   PASS frozen register: 7934 register cells, 0 changed or missing, 0 added
   PASS frozen sram: 11 sram cells, 0 changed or missing, 0 added
   PASS frozen clock: 3156 clock cells, 0 changed or missing, 0 added

and clock_skew (rx_clk 0.450, tx_clk 0.581, hclk 0.363 ns slow; limit 0.6), hold_area (945
cells, 1.30%), utilization (52.76%), revb_sdc, power_sources, spare_cells (1,892 unused spares
as in revision A, tie nets at most 8 loads) and unloaded_cells (0 of 73,925 instances).

Sign-off run on revb-14 (not recording)
---------------------------------------

``signoff run signoff/kerrera_rdp_eco.toml -j 6 -D reva=<metal-04 copy> -D revb=build/revb
--out build/signoff/revb14``, from 15:58. Frozen 4 of 4, slack 42 of 42, equiv, rtl, LVS 12 of
12, clocks 22 of 22, electrical 19 of 19 and the rest that had ended by 16:25 passed. Two
checks failed:

- grid: ``349894 supply pins are on no net of their kind (global_connect ties cells that
  were added late): FILLER_422_3468/VDD, ...``. The supply rules of global_connect live in the
  database, and revision A's final database, read again from LEF and DEF by the metal ECO, had
  none, so revision B's fill and new cells stayed off VDD and VSS. The metal ECO now copies the
  base's five rules, and revision B's repair stops when the database has none.
- mutants: 25 of 30 on the CR-1 RTL, as for revision A, but signoff/pending had the 'tool:'
  row only for kerrera_rdp. The same row now stands for kerrera_rdp_eco.

Revb-14 is not signed off.
