Survivor depth 24 through repair
================================

The first synthesis of the whole RTL gave 53,383 cells at ``SURVIVOR_DEPTH`` 32
(``flow-05-fence-bm``), far above the planned 33,000, because the register block, the
branch metric unit and each decoder came out two to three times their estimates. The
allowed depths run from 24 to 48, so the nearest to the plan is 24. This run took the
RTL at depth 24 through repair in its own build folder (``make flow-check
SURVIVOR_DEPTH=24 FLOW_DIR=build/flow24``).

=====================================  ================  ================
Item                                   flow-05-fence-bm  flow-06-depth24
=====================================  ================  ================
SURVIVOR_DEPTH                         32                24
cells after synthesis                  53,383            51,714
flops                                  7,834             7,562
cell area after repair (um2)           1,024,940         991,258
die (um)                               3,225.60 x        3,203.04 x
                                       1,625.40          1,614.06
core (um)                              3,205.44 x        3,182.88 x
                                       1,602.72          1,591.38
rx_clk setup WNS / TNS (ns)            -0.02 / -0.09     -0.01 / -0.02
tx_clk setup WNS (ns)                  0.40              0.09
hclk setup WNS (ns)                    1.42              1.51
add-compare-select loop WNS (ns)       -0.02             0.00
rx_clk / tx_clk hold WNS, fast (ns)    -0.17 / -0.17     -0.16 / -0.17
SRAM inputs failing hold, fast         253               245
=====================================  ================  ================

Figures are at the slow corner with placement parasitics and ideal clocks, before the
tree. The setup targets of the trial netlist (-0.42 ns on the link clocks, -0.83 ns on
hclk) are met. The add-compare-select loop itself, from path metric to path metric, has
no failing endpoint (+0.003 ns at worst). The worst rx_clk endpoints are path metrics
reached from the branch metric unit's pair-sum registers, which lie outside the loop::

   u_viterbi_a.path_metric[84]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    7.68    7.69   -0.01 (VIOLATED)
   u_viterbi_b.path_metric[28]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    7.71    7.72   -0.01 (VIOLATED)

.. image:: flow-06-depth24.png

The check script passed every item, with eight chains of rx_clk 866/865 x 4, tx_clk
1,018 x 2 and hclk 1,200 flops. Stage times were 100 s for synthesis, 11 s for the
floorplan, 12 s for scan replacement, 30 s for the grid, 290 s for placement and about
10 minutes for repair.

The hold false path to the synchronizers' first stages also covered the queues'
``u_sync_write_reset``, which delays an rx_clk signal within rx_clk, and ``signoff run
--early`` flagged it as a false path inside one clock. The SDC now leaves those stages
out, so they keep their ordinary checks. The figures above are from before that change,
which touches only those six hold checks.

Not checked: clock trees, routing and extraction. Hold is not repaired before the tree.
