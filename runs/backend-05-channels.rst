Placement by channel and clock trunks through the gap
=====================================================

The routed attempt of ``backend-02-strip-crossings`` lost up to 2.8 ns of setup and
1.4 ns of hold on nets and clock branches that crossed the middle SRAM strip. This run
changes synthesis, placement and the clock trees so that a wire crosses a strip only
through the middle gap, and only where the function needs it.

Causes found
------------

Flat synthesis merged the write-data registers of the six cell queues, which all load the
same bus from the tunnel demultiplexer. One set of 32 flops then drove the DIN pins of all
six queue SRAMs, spread over the three strips. The database of ``flow-06-depth24`` shows
it::

   u_queue_c.sram_data[0]  driver u_queue_v2.sram_data[0]$_SDFF_PN0_  SRAMs 6
   (32 nets, one for each bit)

The placer also had no reason to keep a unit on one side of the middle strip. It counts
the straight distance, while the route must go round through the gap.

Changes
-------

- Synthesis keeps ``kr_cell_queue`` as a module until mapping, as it does the decoders.
  Each queue keeps its own write-data register, and every queue cell carries its
  instance's name. The netlist grew from 51,714 to 52,525 cells (with the scheduler change
  of the same commit).
- ``flow/scripts/partition.tcl`` gives each cell a side. Named cells take the side of
  their unit (``PLACE_NORTH_UNITS``: the register block, the transmit path, E1 and the tx
  reset synchronizer), and the unnamed ones take the side of most of their neighbours.
  The tx channel with the north window, and the middle gap, become exclusive fences. The
  driver of a net that reaches both sides goes into the gap, except a flop held at an SRAM
  output, whose loads on the far side go there instead.
- Cells in no group that the global placer leaves inside a fence are put on the nearest
  free edge before legalization. New cells from repair and the tree are first moved into
  the core, since port buffers come at the pin outside it, and then join the fence in
  which they lie.
- The clock trees: a trunk of ``sg13g2_buf_16`` every 300 um from each link clock's port
  to the centre of the gap, a root on each side of it, and a tree below each root. The
  side whose latest register is earlier gets buffers in front of its root. The skew trim
  now delays a whole gated branch at its gate, by a chain of buffers sized to how early
  it is, before it trims leaf nets.

Partition
---------

=====================  =========
Side                   Cells
=====================  =========
North (tx channel)     12,800
South (rx channel)     45,854
Gap                    156
=====================  =========

First trial of the trees
------------------------

The tree script was tried first on the older stitched database of ``backend-03``, which
has no fences. With the side roots, the side balance and the new trim, the arrivals with
placement parasitics at the slow corner were::

   CTS: trim pass 0 delayed 80 gated branches and 139 leaf nets with 525 buffers
   CTS: rx_clk registers 4598 arrival 3.027 to 3.510 mean 3.160 ns
   CTS: tx_clk registers 2036 arrival 3.272 to 3.772 mean 3.400 ns
   CTS: hclk registers 1200 arrival 0.957 to 1.418 mean 1.375 ns

against 0.82 and 1.12 ns of register skew before (``backend-03-new-placement``). The SRAM
taps then left the tx_clk SRAM clocks up to 0.53 ns after the register mean, because no
early tap lay within 600 um on an SRAM's pin side, so ``CTS_SRAM_REACH`` is now 1,200 um.

Legalization
------------

The first repair on the fenced placement stopped in legalization (DPL-0036) on eight
buffers of the scan-enable and reset trees. They lay at y = 1,610 to 1,617 um, above the
core, at the north pins. Outside every fence, they could only go to a row south of the
middle strip, further than the legalizer searches. Moving new cells into the core before
they join a fence cured it, which a rerun of the legalization on the same database showed.
