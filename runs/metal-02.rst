Metal-02: revision A, change CR-1 made in metal on route-11
===========================================================

``make metal-gds`` with the metal stage of commit c433d4b on route-11's final database, at
06:43 on 2026-12-23. Revision A is this layout. Its sign-off run is signoff-15.

A run of the same patch at 06:32 (the metal stage of 76e9446) gave the same routing, but its
sign-off run, stopped after its first checks, failed the grid::

   FAIL  grid         6 of 7 items passed, 130 s
        fail pins: 3648 supply pins are on no net of their kind (global_connect ties cells
        that were added late): spare_000_a21oi_1/VSS, spare_000_a21oi_1/VDD, ...

global_connect skips dont_touch cells, so the 1,824 dont_touch spares of route-11 (all but
the 74 flops) had their supply pins on no net, although their rails abut the rows' rails.
The metal stage now joins every supply pin that is on no net to VDD or VSS before it
compares nets (flow/scripts/supply_pins.tcl), and the final check joins the start's pins
the same way for its comparison. This run joined 3,648::

   METAL: 3648 supply pins of the base joined to their nets

flow/scripts/spares.tcl now joins the spares' supply pins itself, which route-11 predates.

How the patch was derived
-------------------------

flow/scripts/metal_patch.py reads the base's synthesis (build/flow/1_synth.v, release 1.1's
values) and the changed RTL's (build/metal/1_synth.v, CR-1's defaults) with the kit's
Liberty functions, and simulates both on 4,096 vectors, in which every bus is drawn evenly or
with ones at 1/64 or 63/64, so that address decodes are met. Every register is compared by
its reset value and by its next state in its own sense (a flop that resets to 1 on a clearing
cell stores the inverse). Outputs, SRAM inputs and clock-gate enables are compared too. Three
registers differ, and nothing else::

   registers changed: 3
   u_ahb_regs.ctrl[6]: reset value 0 -> 1, next state unchanged; stored inverted in u_ahb_regs.ctrl[6]$_DFF_PN0_
   u_ahb_regs.hrdata[0]: next state gains terms on 114 of 4096 vectors, loses none
     26 pairs of base nets form it; the nearest drivers lie 68 and 34 um from the flop
     the added term is _9914_ & _2136_
   u_ahb_regs.tx_ctrl_word[6]: reset value 0 -> 1, next state unchanged; stored inverted in ...

- A register whose reset value alone changes keeps its flop, which now stores the inverse:
  one spare inverter goes before D, and one after Q takes every functional load of Q. The
  scan chain stays on Q, so it still shifts through the flop. This is how synthesis maps the
  changed RTL's registers that reset to 1.
- hrdata[0] gains the term of an ID read (a read transfer with haddr[11:2] = 0), and loses
  none. The base already holds nets whose AND is that term (_9914_ and _2136_, the pair with
  the nearest drivers of 26), so a spare a21oi_1 and an inverter form the new D.

The patched final netlist is then simulated against the changed synthesis on another 4,096
vectors and equals it. eco/cr1.patch is the patch, with a comment for each spare; the make
writes it again and compares it with the committed copy. Six spares are used:

=================  =============  =================================================  =========
Spare              Kind           Function                                           From flop
=================  =============  =================================================  =========
spare_116_inv_1    sg13g2_inv_1   inverted D of u_ahb_regs.ctrl[6]                   49 um
spare_117_inv_1    sg13g2_inv_1   value of u_ahb_regs.ctrl[6] to its 2 loads          145 um
spare_123_a21oi_1  sg13g2_a21oi_1 not (old D of hrdata[0] or _9914_ and _2136_)       69 um
spare_123_inv_1    sg13g2_inv_1   new D of u_ahb_regs.hrdata[0]                      68 um
spare_081_inv_1    sg13g2_inv_1   inverted D of u_ahb_regs.tx_ctrl_word[6]           96 um
spare_082_inv_1    sg13g2_inv_1   value of tx_ctrl_word[6] to its 2 loads             113 um
=================  =============  =================================================  =========

The metal ECO
-------------

flow/scripts/metal_eco.tcl moved 21 pins and made 6 nets. The 19 nets whose pins changed (7
of the base, 6 tie nets of the used spares, 6 new) and the two nets of the reroute lines
lost their wires. None of them reached Metal5. flow/scripts/metal_route.tcl read the patched
DEF in a scratch session, held the other 73,385 nets as special wires (1,065,769 shapes) and
routed the 21 on Metal1 to Metal4. flow/scripts/metal_splice.py took only those 21 nets'
routing into the patched DEF, and flow/scripts/metal_final.tcl read it into a new database
and compared it with the base::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, ports_changed 0
   nets_rerouted 21, other_nets_rewired 0, other_nets_reconnected 0
   layers_changed Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   drc_in_patch_area 0, drc_on_patch_nets 0, antenna_nets 0

The scratch router's own report ended with one Metal2 spacing marker between
eco_cr1_ctrl_6_q and a held net (net11677), which the check of the final database around
the patch does not find. The sign-off's DRC decides (signoff-15).

==============  ========
Stage           Time (s)
==============  ========
1_synth         46
metal_eco       15
metal_route     136
metal_splice    4
metal_final     62
13_gds          9
12_extract      22
12_report       57
==============  ========

Timing on revision A's own extraction (flow's final report) is the base's to the
hundredth: setup +0.16 ns slow, hold +0.05 ns slow and +0.01 ns fast, ACS loops +0.40 and
+0.16 ns. Own checks of revision A: spare cells pass with the six named spares used (1,892
unused), unloaded cells 0 of 73,831 with 1,318 unused spares exempt, scan shift through 8
chains of 7,732 flops, and four-state reset (68 samples).
