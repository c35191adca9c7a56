Branch metric unit inside the fence
===================================

The plan puts the branch metric unit with both decoders at the west end of the rx
channel. In ``flow-04-rtl`` it was placed outside the fence, and one run of that layout
lost 0.18 ns on a path from ``u_branch_metric.distance_q`` to ``bm_pair_sum_a``, mostly
in wire to the fence. ``kr_branch_metric`` now stays a module through mapping like the
decoders, and the fence holds ``u_branch_metric.*`` and ``u_viterbi_*``. Keeping the
module costs 1,067 cells (53,383 against 52,316) and 10,288 um2 before scan. The fence
grew to 10.08 to 1,824.48 um by 331.11 to 824.52 um and holds 30,731 cells. The core is
now 3,205.44 x 1,602.72 um, the rx channel 693.3 um and the tx channel 249.8 um high, and
the middle gap runs from 1,385.81 to 1,839.36 um.

.. image:: flow-05-fence-bm.png

Decoder and branch metric cells are orange, the fence is outlined, and the SRAM read
flops stand in rows along each pin edge.

Results
-------

Placement parasitics, ideal clocks, before the clock tree:

====================================  ================  ================
Item                                  flow-04-rtl       flow-05-fence-bm
====================================  ================  ================
rx_clk setup WNS / TNS (ns)           -0.02 / -0.07     -0.02 / -0.09
tx_clk setup WNS (ns)                 0.68              0.40
hclk setup WNS (ns)                   1.10              1.42
add-compare-select loop WNS (ns)      -0.01             -0.02
rx_clk / tx_clk hold WNS, slow (ns)   -0.33 / -0.47     -0.44 / -0.44
rx_clk / tx_clk hold WNS, fast (ns)   -0.15 / -0.17     -0.17 / -0.17
SRAM inputs failing hold, fast        230               253
cell area after repair (um2)          1,017,159         1,024,940
cells with a free gap within 10 um    95.2%             95.5%
====================================  ================  ================

Both layouts meet the setup targets, and we keep the fence of the plan. The worst rx_clk
paths are now all add-compare-select loops, such as ``u_viterbi_a.path_metric[33]`` to
``path_metric[78]`` at -0.02 ns. Eight fanout buffers on that path take about 2.3 ns,
because the kit's fanout limit of 8 splits every net of the loop that drives a path
metric, a candidate and a comparison.

The flow was run twice on this netlist, the second time from placement on, and both gave
the same figures to the last digit. The second run took 89 s for synthesis, 9 s for the
floorplan, 11 s for scan replacement, 36 s for the grid, 322 s for placement and 569 s
for repair, with about 30 s for the check, about 18 minutes in all. The check script passed
every item. ``signoff run signoff/kerrera_rdp.toml --early build/flow/6_repair.odb``
passed lock, constrained, exceptions and sdc.
