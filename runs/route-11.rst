Route-11: the base layers with spare cells
==========================================

The first build of the base: the flow of commit cf98535 (spare cells, release 1.1's register
values in synthesis, every ECO round holding the cells that keep their master) from an empty
build folder, ``make -j2 flow-gds``, started at 04:19 on 2026-12-23 and finished at 05:50.
Its figures are the flow's own reports. The base is not signed off itself; revision A is the
base with change CR-1 in metal (records metal-01 and metal-02).

Synthesis gives release 1.1's netlist byte for byte: 1_synth.v equals route-10's, because
SYNTH_PARAMETERS sets CTRL_RESET=63 and ID_VALUE=1263665408 (0x3F and 0x4B52_0100) over the
RTL's CR-1 defaults.

Spare cells
-----------

flow/scripts/spares.tcl placed 125 clusters before global placement, 120 on the 180 um grid
and 5 more for rows left out of reach, 37 of them with flops::

   SPARES: 125 clusters (120 on the 180 um grid, 5 for coverage), 37 with flops, 20860 um2

The first try, at a 170 um pitch with one-row clusters, placed 156 clusters of 26,258 um2, and
a 190 um pitch needed 96 clusters for coverage (29,814 um2). Both were over 2%, so the
clusters became two rows of about 17 um, whose half width fits between the grid's 127 um and
the 150 um reach. The check spare_cells on the final database::

   PASS spare kinds: 1898 spares in 125 clusters, 15 of the 15 kinds
   PASS spare area: 20860 um2, 1.75% of 1191311 um2 of standard cells, limit 2%
   PASS reach sg13g2_a21oi_1: 132.3 um from _26201_, limit 150 um
   PASS reach sg13g2_sdfrbp_1: 271.3 um from u_queue_e0.u_ram.g_512x32.u_macro_1020, limit 300 um
   PASS spare inputs: every input of 1898 spares outside the used list on a tie cell of its cluster, ...
   PASS used spares: 0 used and 1898 unused of 1898, 0 named (no used list)

The worst gate reach is 133.8 um (nand2_1) and the worst flop reach 271.3 um. The first
repair stage stopped on the spare flops' tied clock pins (``check_setup found There are 74
unclocked register/latch pins``), so the SDC check now lets exactly those pins stay
unclocked, and the floorplan check counts the spare flops apart from the chains.

Against route-10
----------------

==================================  ==============  ==============
Figure                              route-10        route-11
==================================  ==============  ==============
Global route, Metal2 / Metal3 use   43.22 / 43.59%  43.61 / 43.55%
Global route, total use, overflow   24.09%, 0       24.19%, 0
Global route wire length            6,118,142 um    6,149,613 um
After the tree's repair, setup      -0.01 ns        +0.11 ns
Routed (11_route), setup slow       (not kept)      -0.02 ns
ECO round 1, added / moved          36 / 79         239 / 5
ECO round 2, added / moved          4 / 14          393 / 0
ECO round 3, added / moved          12 / 2          45 / 3
Final setup slow                    +0.16 ns        +0.16 ns
Final hold slow / fast              +0.08 / +0.05   +0.05 / +0.01 ns
ACS loops (u_viterbi_a / _b)        +0.38 / +0.45   +0.40 / +0.16 ns
Length of u_queue_e1._502_          108.5 um        51.6 um
tx_clk skew, slow                   0.449 ns        0.609 ns (FAIL)
Hold buffers                        1.22%           1.20%
Utilization                         52.15%          52.74%
Revision B's exposure, pins > 1 ns  376             466
==================================  ==============  ==============

The congestion and the worst paths match route-10. The worst final path is, as there, a
recovery check from u_rx_reset_sync.stage2 (slack +1.49 ns). The tx channel's net
u_queue_e1._502_, which route-09's third round took from 108.5 to 450.9 um, is 51.6 um
after the third round and in the final database (measured on 11_eco3.odb and 12_final.odb
with odb's wire length).

The ECO rounds
--------------

Every round now holds the cells that keep their master (ECO_ROUND1_HOLD_PLACED and
ECO_ROUND2_HOLD_PLACED = 1, as round 3 since route-10). No round moved more than 5 cells.
The SRAM clock stage is not an ECO round and still legalizes every cell::

   ALIGN: 44 cells added, 397 resized or moved, 729 nets to route again

(route-10: 32 added, 390 moved). Round 2's clock trim, on round 1's extraction, delayed 157
leaf nets with 296 buffers, where route-10's trimmed none::

   ECO: clock trim delayed 9 gated branches and 157 leaf nets with 296 buffers

and the rerouted tx_clk tree came out 9 ps over the skew limit::

   FAIL build/flow/12_final_clock_pins.txt tx_clk: 2036 registers, 10 SRAM pins, insertion
        3.106 to 3.715 ns (register mean 3.314), skew 0.609 ns slow, 0.273 ns fast, limit 0.6

After the tree's repair the same clock read 0.551 ns. Whether holding the cells in round 1
left the extracted tree with more spread, which round 2's trim then overshot, was not found
in this session; it stands in signoff/pending and the base must be built again. The other
own checks pass: hold buffers 876 cells (1.20%), utilization 52.74%, outline and pin sides,
feed points as committed, scan shift through 8 chains of 7,732 flops, four-state reset (68
samples), spare cells, and unloaded cells (0 of 73,831, 1,324 unused spares exempt).

Stage times
-----------

Stages 5_place to 10_groute were run a second time by a make that found a settings name
(SPARE_BAD_LISTINGS of flow/revb.mk) among the placement stage's SPARE_% settings, and was
stopped during detailed routing; the name is now REVB_SPARE_CASES and the stamps were
written again from the same inputs. A later make, after flow/scripts/spares.tcl changed at
commit 030add8, began the placement again and was stopped before it wrote anything, so this
build folder's stamps now ask for the base to be rebuilt, as it must be. The rerun's logs replaced the first ones of those
stages, and their times below are the rerun's. The final databases are the first run's.

==============  ========  ==============  ========
Stage           Time (s)  Stage           Time (s)
==============  ========  ==============  ========
1_synth         38        11_eco          923
5_place         200       11_eco2         610
6_repair        436       11_sram_clock   71
7_stitch        72        11_eco3         859
8_cts           231       11_eco4         343
9_cts_repair    280       12_final        97
10_groute       415       12_report       60
==============  ========  ==============  ========
