Current RTL through repair
==========================

This run took the RTL of ``design.json`` with ``SURVIVOR_DEPTH`` 32 through the whole
flow, driven by ``make flow-check``. Both decoders were fenced, the SRAM read flops stood
at their pins, and the branch metric unit was still outside the fence.

Synthesis gave 52,316 cells (52,314 without buffers and ties), 7,834 flops and 136 clock
gates, with 785,509 um2 of cells. The floorplan grew the netlist's 832,008 um2 (with its
ties) by 113,712 um2 for scan and by 18% for the tree and repair, to 1,115,949 um2. With
the SRAMs' 1,540,599 um2 at 52%, that gives a core of 3,198.24 x 1,598.94 um at
(10.08, 11.34) and a die of 3,218.40 x 1,621.62 um.

=====================  =========================  ==============================================
Floorplan item         y (um)                     x (um)
=====================  =========================  ==============================================
south strip (MX)       11.34 to 231.11            DINT0, DINT1 and RSDLY from 10.08, C at the east
rx channel             231.11 to 920.64           689.5 um high
middle strip (R0)      920.64 to 1,140.41         gap from 1,385.81 to 1,832.16 (446.4 um)
tx channel             1,140.41 to 1,390.20       249.8 um high
north strip (R0)       1,390.20 to 1,609.97       AHB-Lite window from 735.57 to 1,792.16
decoder fence          331.11 to 820.74           10.08 to 1,473.60, with 24,990 cells
=====================  =========================  ==============================================

Results
-------

Figures are from placement parasitics with ideal clocks, before the clock tree:

====================================  ======================  =================
Item                                  Slow corner             Fast corner
====================================  ======================  =================
rx_clk setup WNS / TNS (ns)           -0.02 / -0.07
tx_clk setup WNS / TNS (ns)           0.68 / 0
hclk setup WNS / TNS (ns)             1.10 / 0
add-compare-select loop WNS (ns)      -0.01 (2 endpoints)
crossing bounds, recovery WNS (ns)    4.00, 2.38
rx_clk / tx_clk hold WNS (ns)         -0.33 / -0.47           -0.15 / -0.17
hclk hold WNS (ns)                    0.36                    0.13
SRAM input hold WNS (ns)              -0.47 (265 pins)        -0.17 (230 pins)
cell area after repair (um2)          1,017,159
====================================  ======================  =================

The cells and SRAMs fill 50.0% of the core. The setup targets (-0.42 ns on the link
clocks, -0.83 ns on hclk) are met. The worst rx_clk endpoints are the decoders' path
metrics::

   u_viterbi_b.path_metric[62]$_SDFF_PP1_/D (sg13g2_sdfrbpq_1)    7.56    7.58   -0.02 (VIOLATED)
   u_viterbi_a.path_metric[9]$_SDFF_PP1_/D (sg13g2_sdfrbpq_1)     7.70    7.72   -0.02 (VIOLATED)
   u_branch_metric.bm_pair_sum_a[75]$_DFF_P_/D (sg13g2_sdfrbpq_1) 7.49    7.50   -0.01 (VIOLATED)

Hold was reported and not repaired, since the tree moves every hold slack. Almost all of
it is at the SRAM inputs.

Stage times on the shared machine were 91 s for synthesis, 10 s for the floorplan,
11 s for scan replacement, 28 s for the grid, 258 s for placement, 535 s for repair and
about 30 s for the check, about 16 minutes in all.

The check script passed every item and noted that 95.2% of the cells have a free gap of
four sites within 10 um in their row. ``signoff run signoff/kerrera_rdp.toml --early
build/flow/6_repair.odb`` passed lock, constrained, exceptions and sdc.

Not checked
-----------

No clock tree, global route or extraction was run, so the figures above carry the usual
pre-tree error. Scan chains are planned but not stitched. Hold at the SRAM inputs is
left to the tree and hold repair.
