Clock trees on the placement with the branch metric fenced
==========================================================

The placement of 19:22 puts the branch metric unit into the decoders' fence. Stitching
was unchanged (eight chains of 920, 920, 920, 919, 919, 1,018, 1,018 and 1,200 flops,
134 s). The same clock tree script then gave a much wider spread of arrivals than on the
earlier placement, and the skew trim could not close it::

   CTS: trim pass 0 put a buffer on 952 leaf nets
   CTS: trim pass 1 put a buffer on 1211 leaf nets
   CTS: rx_clk registers 4598 arrival 2.869 to 3.704 mean 3.107 ns
   CTS: tx_clk registers 2036 arrival 3.238 to 4.279 mean 3.473 ns

   FAIL rx_clk: 4598 registers, 12 SRAM pins, insertion 2.876 to 3.693 ns, skew 0.818 ns slow
   FAIL tx_clk: 2036 registers, 10 SRAM pins, insertion 3.226 to 4.344 ns, skew 1.118 ns slow

Cause
-----

The latest sinks are rows of flops that placement holds at the SRAM pins: the write
address of V0 on rx_clk (3.69 ns) and the read data of V1 on tx_clk (4.34 ns). The trim
only delays leaves that are early, by one ``sg13g2_buf_2`` a pass, so a spread of 1 ns
drew buffers onto 2,163 leaf nets and moved the mean instead of the tail. The rx_clk
port net also carries a ``sg13g2_buf_16`` (``wire13507``) that placement repair put
there before the tree was built. The reason for the late rows was not found in the time
available.

Results
-------

======================================  ==================  ==================
After the tree, slow corner             18:38 placement     19:22 placement
======================================  ==================  ==================
Trim buffers (two passes)               185 + 5             952 + 1,211
rx_clk skew, slow / fast (ns)           0.415 / 0.284       0.818 / 0.343
tx_clk skew, slow / fast (ns)           0.464 / 0.547       1.118 / 0.788
rx_clk SRAM clocks from mean (ns)       -0.21 to -0.01      +0.11 to +0.20
tx_clk SRAM clocks from mean (ns)       -0.21 to -0.11      +0.25 to +0.49
======================================  ==================  ==================

This tree was not repaired or routed. The routed attempt in ``backend-02-strip-crossings``
uses the 18:38 placement.
