Clock trees, SRAM taps and skew trim
====================================

This record covers the clock tree stage on the stitched placement of ``flow-03-dout``
(7,834 scan flops in eight chains, 68,460 instances). The specification asks for a skew of
at most 0.6 ns in each domain, counted over every register and SRAM clock pin, and for
the SRAMs to be clocked earlier than the flops that launch into them.

Cause
-----

The SRAM clock pins are taken off the clock nets while the trees are built and hung on a
tap of their own tree afterwards, each SRAM port on a buffer of its own. In the first run
the tap was chosen by arrival alone, with a delay estimate that grows with the square of
the distance. It picked taps up to 2,154 um from the pin, and the estimate missed by up to
0.18 ns on those long wires.

The larger part of the skew came from the tree builder itself. The gated branches (the
counter banks of ``u_ahb_regs`` behind their clock gates) arrived up to 0.27 ns ahead of
the ungated leaves::

   CTS: rx_clk registers 4598 arrival 2.622 to 3.104 mean 2.890 ns
   CTS: tx_clk registers 2036 arrival 2.796 to 3.339 mean 3.101 ns

   FAIL 8_cts_clock_pins.txt tx_clk: 2036 registers, 10 SRAM pins, insertion 2.549 to 3.391 ns
        (register mean 3.138), skew 0.842 ns slow, 0.605 ns fast, limit 0.6

Fix
---

- After the tree is built, every leaf net whose registers arrive more than 0.40 ns
  (``CTS_REGISTER_SKEW``) before the latest register of its clock gets one
  ``sg13g2_buf_2``, provided that its own latest register stays ahead of the domain's
  latest. Two passes put buffers on 185 and then 5 leaf nets.
- SRAM taps are searched within 600 um of the clock pins first (``CTS_SRAM_REACH``), and
  the reach is doubled only when no tap with room under the fanout limit of 8 is found.
  The target is the earliest register arrival of the domain, or 0.5 ns before its latest,
  whichever is later.

::

   CTS: rx_clk registers 4598 arrival 2.705 to 3.104 mean 2.895 ns
   CTS: tx_clk registers 2036 arrival 2.940 to 3.339 mean 3.145 ns
   PASS 8_cts_clock_pins.txt rx_clk: 4598 registers, 12 SRAM pins, insertion 2.691 to 3.106 ns
        (register mean 2.901), skew 0.415 ns slow, 0.284 ns fast, limit 0.6
   PASS 8_cts_clock_pins.txt tx_clk: 2036 registers, 10 SRAM pins, insertion 2.932 to 3.395 ns
        (register mean 3.183), skew 0.464 ns slow, 0.547 ns fast, limit 0.6

Results
-------

Arrivals are rising-edge arrivals from ``8_cts_clock_pins.txt``, with placement
parasitics and the 5% late derate at the slow corner.

=====================================  ==============  ==============
After the tree, before repair          First taps      Trim and reach
=====================================  ==============  ==============
rx_clk register spread (ns)            0.48            0.40
tx_clk register spread (ns)            0.54            0.40
rx_clk skew, slow / fast (ns)          0.544 / 0.322   0.415 / 0.284
tx_clk skew, slow / fast (ns)          0.666 / 0.600   0.464 / 0.547
hclk skew, slow / fast (ns)            0.109 / 0.073   0.109 / 0.073
rx_clk SRAM clocks from mean (ns)      -0.33 to -0.25  -0.21 to -0.01
tx_clk SRAM clocks from mean (ns)      -0.41 to -0.21  -0.21 to -0.11
Longest SRAM tap wire (um)             2,154           586
=====================================  ==============  ==============

Open points
-----------

- The tx_clk skew at the fast corner (0.547 ns) is the closest to the limit. It is set by
  the read flops of V0 to V2 and E0, which sit in the rx channel at the SRAM pins and
  take the latest tx_clk arrivals.
- With the SRAM target clamped to the earliest register, the SRAMs gain only about
  0.2 ns against the mean, and hold repair covers the rest at their inputs.
