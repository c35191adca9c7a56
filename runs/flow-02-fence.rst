First placement of the real RTL
===============================

The first full RTL synthesized to 53,757 cells, with 7,825 flops and 135 clock
gates, and 800,703 um2 of cells before scan. The plan expected 33,000 cells and 0.6 to
0.85 mm2 after repair. The two decoders alone are 12,111 cells (132,364 um2) each at
``SURVIVOR_DEPTH`` 32, against 6,000 planned, and ``kr_ahb_regs`` is 9,275 cells
with 2,459 flops, against 3,000. The floorplan therefore sizes a 3,213 x 1,607 um core,
above the plan's 2,870 to 3,030 um.

Fence that held only flops
--------------------------

The floorplan reported ``decoder_cells 2782``. In the flat netlist only flops and clock
gates keep their instance path, and ABC names every gate ``_N_``, so the fence held the
decoders' flops and none of their logic. ``kr_viterbi`` now stays a module through
mapping (``SYNTH_KEEP_MODULES``). Its cells are numbered and the design is flattened
after ABC, so every gate is named ``u_viterbi_a._N_``. The netlist grew by 0.7% to
54,141 cells, and the fence now holds 24,990 cells.

SRAM tie cells behind the fence
-------------------------------

Legalization then failed on 400 cells::

   [INFO DPL-0035]  u_deinterleaver.u_dint_bank0.g_512x32.u_macro_198
   [ERROR DPL-0036] Detailed placement failed.

They are the tie cells of the deinterleaver banks' BIST and delay pins, which sit at the
pin edge. The fence started right at the halo above the banks and ended at the halo
below V0 and V1, so neither these ties nor the banks' read flops had a row nearby. A
60 um band along each strip now stays outside the fence (``FLOORPLAN_DECODER_BAND``),
and the fence moved to y = 331 to 828 um.

Padding in the legalizer
------------------------

With one site of padding, ``detailed_placement`` crashed::

   Signal 11 received
    4# dpl::PlacementDRC::checkPadding(...)

On the same global placement without padding it legalized in about a minute (average
displacement 3.9 um). Padding is now given to the global placer only
(``-pad_left 1 -pad_right 1``), which spreads the cells, and the legalizer runs without
it. Global placement also warned ``GPL-0302 Target density 0.4500 is too low``, so the
density went up.

==============================  ======  ======
Setting                         Before  After
==============================  ======  ======
decoder cells in the fence       2,782  24,990
legalization failures              400       0
``PLACE_DENSITY``                 0.45    0.55
==============================  ======  ======
