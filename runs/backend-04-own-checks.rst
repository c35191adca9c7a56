Checks of the back end
======================

The flow's own checks cover what sign-off does not measure. Each reads a report or a
database of the flow and exits with 1 on a failure or when its input is missing.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Passes when
   * - ``clock_skew.py``
     - ``9_cts_repair_clock_pins.txt``, ``12_final_clock_pins.txt``
     - every domain's register and SRAM clock pins lie within 0.6 ns at both corners,
       and all 22 SRAM clock pins are on a tree
   * - ``hold_area.py``
     - ``12_final.odb``
     - hold buffers take less than 8% of the standard-cell area
   * - ``utilization.py``
     - ``12_final.odb``
     - cells without fill and diodes, and the SRAMs, take 52% of the core within two
       points, and the floorplan check passes its outline and pin-side lines
   * - ``scan_shift.py``
     - ``final.v``, ``7_scan_chains.txt``
     - a random stream shifted into every chain comes out of its scan_out exactly one
       chain length later (Verilator, cells from the slow Liberty)
   * - ``reset_outputs.py``
     - ``final.v``
     - no control output is unknown from the third hclk cycle of reset until 64 hclk
       cycles after release (Icarus, four states)

Results on the databases that exist
-----------------------------------

No routed database was made (``backend-02-strip-crossings``), so the checks were run on
the stages before it::

   PASS 9_cts_repair_clock_pins.txt rx_clk: 4598 registers, 12 SRAM pins, skew 0.415 ns slow, 0.284 ns fast
   PASS 9_cts_repair_clock_pins.txt tx_clk: 2036 registers, 10 SRAM pins, skew 0.465 ns slow, 0.548 ns fast
   PASS hold buffers: 574 cells, 9373 um2, 0.82% of 1141334 um2 of standard cells, limit 8%
   PASS utilization: 52.45% of 5113794 um2 (1141334 um2 of cells, 1540599 um2 of SRAMs)
   PASS scan shift through 8 chains of 7834 flops          (netlist of 7_stitch.odb)
   FAIL 68 samples of 7 control outputs, 45 with an unknown value   (same netlist)

The last one is a finding, not a fault of the bench. ``tx_valid`` and ``tx_frame`` turn
unknown about 25 tx_clk cycles after the resets are released and stay so for 1,500 hclk
cycles. ``u_interleaver.bank_full`` goes unknown first, from the write side, which the
scheduler and the queues feed. The queue pointers have no reset by design, so in a
four-state simulation they stay unknown until the flush handshake clears them.

Checks seen to fail
-------------------

Each was run once on a bad input in ``build/flow/backend_scratch/bad``:

- ``clock_skew.py`` with one hclk register 1 ns late:
  ``FAIL ... hclk: 1200 registers, 0 SRAM pins, insertion 1.230 to 2.250 ns ..., skew 1.020 ns slow``
- ``hold_area.py`` and ``utilization.py`` on a copy of ``8_cts.odb`` with 20,000 extra
  delay cells named ``hold_extra_N``: ``FAIL hold buffers: ... 22.43% ...`` and
  ``FAIL utilization: 58.60% ...``
- ``scan_shift.py`` with chain 3 listed one flop short:
  ``FAIL chain 3: 918 flops, 483 bits compared, 253 wrong``
- every script with a missing input, for example ``FAIL .../missing.odb: missing``
