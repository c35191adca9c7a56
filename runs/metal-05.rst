Metal-05: revision A of release 1.2
===================================

Change CR-1 in metal on route-13, in the release make (record release-1.2), resumed at commit
62b5980 at 16:24 on 2026-12-23 after the make had been stopped in this stage. The patch
written from route-13 equals the committed eco/cr1.patch, and the final DEF equals that of
metal-04 (made at 42c5b62 on route-12, which route-13 equals) byte for byte. The stage ended
with its GDS at 16:28:42, its own checks at 16:29:40.

=================  ========
Step               Time (s)
=================  ========
1_synth (CR-1)     36
metal_eco          17
metal_route        133
metal_splice       3
metal_final        69
12_extract         21
12_report          57
13_gds             8
=================  ========

From the final stage's log::

   METAL: 28 master pins given the base's signal type
   METAL: 5 supply rules of global_connect copied from the base
   METAL: cells_added                  0
   METAL: cells_removed                0
   METAL: cells_resized                0
   METAL: cells_moved                  0
   METAL: nets_rerouted                21
   METAL: layers_changed               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   METAL: drc_in_patch_area            0
   METAL: antenna_nets                 0

The spares used are those of metal-03: spare_116_inv_1, spare_117_inv_1, spare_081_inv_1,
spare_082_inv_1, spare_123_a21oi_1 and spare_123_inv_1. Own checks, all passed::

   PASS scan shift through 8 chains of 7732 flops
   PASS 68 samples of 7 control outputs, 0 with an unknown value
   PASS used spares: 6 used and 1892 unused of 1898, 6 named (build/metal/spares_used.txt)
   PASS unloaded cells: 0 of 73263 instances with outputs drive nothing, 1318 unused spares exempt

Its sign-off run is signoff-17.
