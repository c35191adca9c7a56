Full sign-off of the routed layout
==================================

``signoff run signoff/kerrera_rdp.toml`` ran twice on the layout of ``route-01``. Run
signoff-01 judged ``build/flow`` as routed (``FINISH_FROM = 11_route``). Run signoff-02
judged the same layout after the ECO stage (``flow/scripts/eco.tcl``, run with 4 router
threads), which is the flow's default. Both cover func and shift at the slow, typical and
fast corners, with the workload's power and static IR drop fed at the TopMetal2 crossings.
signoff-01 completed every check and was recorded into ``runs/signoff.csv``. signoff-02
completed every check but DRC, whose two longest decks were still running when this record
was committed.

=====================================  ==================  ==================
Check                                  signoff-01          signoff-02
=====================================  ==================  ==================
Setup, func, slow (ns)                 -0.778 (183 ep.)    -0.605 (181 ep.)
Hold, worst corner (ns)                -0.162 (55 to 86)   -0.088 (1 to 3)
Slew over 1.5 ns, slow                 29 pins, 1.83 ns    31 pins, 1.85 ns
Ports without a buffer                 175                 172
Antenna violations                     18 nets             23 nets
Clock-pin slew at typical              154 ps, 1 pin       154 ps, 1 pin
Bench, gatesim, equiv, rtl, crossings  pass                pass
Placement, macros, grid, LVS           pass                pass
Power, IR drop                         pass                pass
Routing (router's checker, opens)      pass                pass
DRC                                    pass (6,734 s)      not finished
=====================================  ==================  ==================

signoff-01 reported 94.7 mW at the typical corner and a static drop of 0.12% on VDD and
0.20% on VSS. Its DRC took 6,734 s, most of it in two decks of the kit's extra rules that
run on one core each. The verdict line of signoff-01 reads FAIL, because it ran before
signoff/pending existed. Its failures are the classes that the pending list now holds.

Setup in the add-compare-select loop
------------------------------------

::

   fail setup/func/slow_1p08V_125C: -0.60466 ns (at least 0), u_viterbi_b.path_metric[17]$_SDFF_PP0_/Q
        to u_viterbi_b.path_metric[26]$_SDFF_PP0_/D; 181 of 16375 endpoints miss, by 32.98 ns in all

Every failing endpoint is a path metric register of u_viterbi_b. The loop had +0.003 ns
when placed. In the routed path, single-drive cells carry long wires inside the
decoders' fence, for example::

   7   62.2055   0.8372   0.7072   6.0687 ^ u_viterbi_b._14067_/Y (sg13g2_xnor2_1)
   1   92.7422   1.2057   1.0370   8.2790 ^ u_viterbi_b._15461_/Y (sg13g2_xnor2_1)

The kit has no stronger XNOR2, so sizing alone cannot mend these. The fence holds both
decoders and the branch metric unit (28,830 cells in 1,717 x 482 um), which spreads each
decoder's eight states. The same wires make the 31 slew misses. The ECO's setup repair
only sizes cells, because its buffering moves crashed on the routed database. The next
remedies, in order, are a fence for each decoder, buffering on these nets before routing
with more setup margin, and then the narrower branch metric (8.1 to 7.1) that the plan
names, which is an RTL change against the freeze and needs this report as its reason.

Hold
----

After the tree hold was met (``backend-05-channels``), but the routed clock reaches the
SRAMs and some scan inputs later than estimated. signoff-01 failed hold at 55 to 86
endpoints, nearly all scan inputs fed from decoder registers::

   fail hold/func/slow_1p08V_125C: -0.16152 ns (at least 0),
        u_viterbi_a.g_slot[11].held[5]$_DFF_P_/Q to u_branch_metric.distance_q[38]$_DFF_P_/SCD

The ECO stage added 132 hold buffers and left one path, from the scan_in[0] port to the
first flop of chain 0::

   fail hold/func/fast_1p32V_m40C: -0.088284 ns (at least 0),
        scan_in[0] to u_ahb_regs.u_rx_counters.u_send.data_out[19]$_DFF_P_/SCD

Hold repair does not buffer this port path. A delay cell at the port is the fix, and it
belongs with the port buffers below.

Port buffers
------------

::

   fail port_buffers: 172 ports meet logic with no buffer or pad between: bc_out_last,
        bc_out_valid, haddr[10], haddr[11], haddr[2] and 167 more

The floorplan stage removes ABC's buffers, and repair puts buffers only where slew or
timing needs them. The flow needs ``buffer_ports`` after floorplan.

Antennas
--------

::

   fail nets: 23 nets break an antenna rule: bc_in_data[103] on Metal3 at wire12739/A
        (ratio 344.24, at most 200.00), ... scan_in[1] on Metal3 at hold14333/A (ratio 862.80)

Antennas are repaired at global route only. Detailed routing changed some of them, and
the ECO's hold buffers made new ones. Antenna repair with another detailed route is
needed after detailed routing and after the ECO.

Clock-pin slew
--------------

One pin, ``u_queue_e1.rd_data_valid$_DFF_PN0_/CLK``, sees 154 ps against 150 ps at the
typical corner. It is the only flop on its leaf in the north channel, at the end of a
long leaf wire.

Own checks
----------

On the final database of signoff-02 (``build/flow_eco/checks/own_checks.txt``)::

   PASS hold buffers: 960 cells, 15676 um2, 1.37% of 1140868 um2 of standard cells, limit 8%
   PASS utilization: 52.44% of 5113794 um2 (1140868 um2 of cells, 1540599 um2 of SRAMs), planned 52% +- 2%
   PASS outline: core 3198.24 x 1598.94 um, aspect 2.000
   PASS pin sides: rx and bc_out west, tx and bc_in east, the rest north above the window
   PASS scan shift through 8 chains of 7732 flops
   PASS 68 samples of 7 control outputs, 0 with an unknown value
   FAIL build/flow_eco/12_final_clock_pins.txt rx_clk: 4496 registers, 12 SRAM pins,
        insertion 1.953 to 2.582 ns (register mean 2.311), skew 0.629 ns slow, 0.242 ns fast, limit 0.6

The skew line uses the flow's own routed extraction, which reads much less delay than the
sign-off's. The sign-off's clocks check passed its port-skew items.
