Flow bring-up on a scratch top
==============================

We brought the flow up before the units landed, on a top of our own outside the
repository. It has the real ports, the eleven SRAMs behind ``kr_sram_2p`` at their
instance names, the ``kr_sync2`` crossings of the plan, and simplified units. It
synthesized to 44,779 cells with 5,667 flops. Synthesis took 122 s, floorplan 8 s,
scan replacement 10 s and the power grid 24 s, and all four passed their own checks.

Timing-driven placement
-----------------------

The first placement stopped in the timing-driven placer's trial buffering::

   [WARNING RSZ-2007] buffering pin _77968_/Y: wire step options empty at round 0, falling back to last valid options
   [CRITICAL RSZ-2008] buffering pin _77968_/Y: wire step options empty

The pin drives ``rx_reset_n`` (1,946 loads, from one ``sg13g2_inv_1``). We set
``dont_touch`` on every net of more than 500 loads (resets and ``scan_en``) for the
duration of global placement, and the first timing-driven pass then completed. The
second pass kept its buffers and sat in ``repair_design`` at iteration 0 of 66,001 nets
for over ten minutes, so we stopped it. Global placement is now routability-driven only
(``PLACE_TIMING_DRIVEN = 0``), which took 2 min, and timing is left to the repair stage.

Decoder region
--------------

The next run failed in legalization::

   [INFO DPL-0034] Detailed placement failed on the following 112 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 112 cells lay inside the decoder region and belonged to no group. The region was
created ``INCLUSIVE``, which the global placer lets other cells enter, while the
legalizer keeps them out. The region is now ``EXCLUSIVE``.

What was not checked
--------------------

Timing on the scratch top means little and was not recorded. The scratch units are
not the design, so no figure from this run is carried forward.
