Kerrera-RDP integration notes
=============================

Kerrera-RDP is delivered to the chip as one flat hard block on IHP SG13G2. It
sits between the chip's two link ports, takes soft symbols from the west port's
equalizer and sends level indices to the east port, and carries the
back-channel bus from east to west on the way. Software reaches it through an
AHB-Lite slave on the north edge. The block has its own clock trees, its own
power grid up to TopMetal1 and its own scan chains. What the ports and
registers do is given in the Kerrera-RDP interface document.

Nothing here is signed off yet, and every figure below is a planned value
from the Kerrera-RDP specification or from the flow settings.

Outline and pins
----------------

The outline is a 2:1 rectangle, sized at RTL freeze so that standard cells
(after repair, without fill) and the eleven SRAMs fill 52% of the core. The
plan expected a core of 4.12 to 4.60 mm2 (2,869 x 1,435 um to 3,032 x 1,516
um) for 0.60 to 0.85 mm2 of standard cells, as the specification derives in
its Floorplan section. At freeze the standard cells took 1.141 mm2 after
routing (run signoff-02), so the core is 3,213.12 x 1,606.50 um (5.16 mm2)
and the die 3,233.28 x 1,629.18 um (5.27 mm2), from run route-02 on.

The die adds a margin of about 10 um to the core on each side. The pins sit on
three edges, grouped by the channel that uses them, and the south edge has no
pins.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Edge
     - Ports
     - Position
   * - west
     - rx_clk, rx_rst_n, rx_symbols, rx_valid, rx_frame
     - between the south and middle SRAM strips
   * - west
     - bc_out_data, bc_out_valid, bc_out_last
     - between the middle and north SRAM strips
   * - east
     - tx_clk, tx_rst_n, tx_symbols, tx_valid, tx_frame, bc_in_data,
       bc_in_valid, bc_in_last
     - between the middle and north SRAM strips
   * - north
     - hclk, hresetn, the AHB-Lite ports, irq, scan_en, test_mode, scan_in,
       scan_out
     - above the window between u_queue_e1 and the interleaver banks

Signal pins are planned on Metal3 on the west and east edges and on Metal4 on
the north edge. Our signals use Metal1 to Metal5, and the grid uses Metal1,
Metal5 and TopMetal1. TopMetal2 is left to the chip, which may route over the whole
block on it.

Supply
------

The block has one supply pair, VDD and VSS. The SRAMs' periphery and array
supplies are both joined to VDD inside the block.

* The supply pins are the TopMetal1 straps, which run north to south across
  the whole block. We plan them 6.0 um wide, with one VDD and one VSS strap
  in every 151.2 um.
* The chip feeds the block from its own TopMetal2 straps, which must run east
  to west so that they cross ours, and places the vias at the crossings. The
  drop figures assume one VDD and one VSS TopMetal2 strap in every 151.2 um,
  with VDD centred 37.8 um and VSS 113.4 um above the block's south edge.
  The sign-off takes its feed points at these crossings
  (signoff/kerrera_rdp.power.toml, written by flow/scripts/power_sources.py).
  A coarser chip grid raises the block's drop, and must then be checked again.
* Inside the block, Metal5 straps run east to west under TopMetal1 and over
  the SRAMs, and Metal1 rails feed the cells.

The static IR-drop limit of 3% per rail is the block's own share. It is
counted from the TopMetal1 pins to the cells. The drop in the chip's grid up
to those pins adds to it and must fit within the chip's own share. The plan expects under 150 mW at the
typical corner, most of it in the SRAMs and the decoders. The sign-off's power
check on the workload gave 96.0 mW at the typical corner, and its static drop
0.14% on VDD and 0.18% on VSS with the feed points above (run signoff-03).

Clocks
------

The three clocks are asynchronous to each other, and every crossing between
them lies inside the block behind two-flop synchronizers. The chip therefore
need not relate them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 22 36

   * - Clock
     - Edge
     - Constrained period
     - Source
     - Domain
   * - rx_clk
     - west
     - 8.331 ns
     - west port, recovered
     - receive pipeline, queue write sides
   * - tx_clk
     - east
     - 8.331 ns
     - local reference
     - queue read sides, transmit pipeline, back-channel bus
   * - hclk
     - north
     - 16.666 ns
     - fabric
     - AHB-Lite registers

Both link clocks are constrained at their fastest, 120 MHz plus 200 ppm.

* Each clock enters at its own pin and has its own tree inside the block,
  which balances it to our registers and SRAM clock pins within 0.6 ns. The
  chip delivers each clock to the pin only and must not balance into the
  block.
* The SRAMs are clocked slightly earlier than the flops that launch into
  them, within the same 0.6 ns, to meet their input hold.
* The port budgets below count from the mean arrival of the clock at our
  registers, not from the clock pin. The insertion delay of each tree will be
  in the Liberty view.

Resets
------

Each domain has its own active-low reset, and each can be asserted alone. What
a reset of one domain does to the others is given in the interface document,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - Reset
     - Edge
     - Assertion and release
     - First transfer taken
   * - rx_rst_n
     - west
     - asserted asynchronously, released through our two-stage synchronizer
       on rx_clk
     - on the third rx_clk edge after the pin rises
   * - tx_rst_n
     - east
     - asserted asynchronously, released through our two-stage synchronizer
       on tx_clk
     - on the third tx_clk edge after the pin rises
   * - hresetn
     - north
     - taken directly by the AHB-Lite slave, and must be released
       synchronously to hclk
     - on the first hclk edge after release

The link reset pins may rise at any time, but the release takes effect only
while the clock runs. hresetn is timed like any other AHB-Lite input, by
recovery and removal against the 7.5 ns budget. In test_mode the two link
synchronizers pass their pins straight through.

Port timing
-----------

An input budget is the time the chip may take from the clock edge to our pin,
and an output budget is the time the chip needs after our pin. Both count from
the mean clock arrival at our registers, and the minimum external delay is 0
on every port.

.. list-table::
   :header-rows: 1
   :widths: 42 10 16 32

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - rx_symbols, rx_valid, rx_frame
     - west
     - rx_clk
     - input 3.3 ns
   * - tx_symbols, tx_valid, tx_frame
     - east
     - tx_clk
     - output 3.3 ns
   * - bc_in_data, bc_in_valid, bc_in_last
     - east
     - tx_clk
     - input 4.2 ns
   * - bc_out_data, bc_out_valid, bc_out_last
     - west
     - tx_clk
     - output 4.2 ns
   * - hresetn, hsel, haddr, htrans, hwrite, hsize, hready, hwdata
     - north
     - hclk
     - input 7.5 ns
   * - hrdata, hreadyout, hresp, irq
     - north
     - hclk
     - output 7.5 ns
   * - scan_in, scan_out
     - north
     - the chain's clock
     - 30% of the period (12 ns in shift)
   * - scan_en, test_mode
     - north
     - static in func
     - 30% of the period in shift

Every input is timed with an sg13g2_buf_4 driving it, and every output with a
25 fF load. A larger load needs a buffer on the chip's side. The maximum
transition of the revision (below) holds at our pins too.

Back-channel bus
----------------

The 130-bit back-channel bus enters on the east edge and leaves on the west
edge. bc_out_data, bc_out_valid and bc_out_last equal bc_in_data, bc_in_valid
and bc_in_last exactly two tx_clk cycles earlier. The back-channel block
must therefore run on tx_clk at both ends. Apart from scan, no logic of ours reads or
drives the bus.

* The two register stages sit in the tx channel about 970 um from each edge.
  Each port segment then has 8.331 - 4.2 - 0.25 = 3.9 ns, of which about
  3.6 ns is left for wire after the flop and buffers.
* The data stages have no reset. The valid and last stages are cleared by the
  tx reset, and bc_out_valid and bc_out_last stay low while the tx domain is
  in reset.

Scan
----

The block has full scan with eight chains, scan_in[k] to scan_out[k], each on
one clock only. Chains 0 to 4 run on rx_clk, chains 5 and 6 on tx_clk and
chain 7 on hclk. They are stitched by location after placement, and the
order of flops within a chain can change from one build to the next.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - all three at 40 ns (25 MHz)

While scan_en is high, every SRAM's memory enables are held low, so a shift
neither reads nor writes the SRAMs. The SRAMs are not in any chain, and their
BIST pins are tied off inside the block. The clock gates take scan_en on their
test input.

Hand-off views
--------------

The Makefile will build these views from the routed database of each
revision. None is built yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the layout, with the SRAM macros
   * - LEF
     - the abstract with the outline, pins, obstructions up to TopMetal1 and
       the TopMetal1 supply pins
   * - Liberty
     - timing of the ports at the slow and fast sign-off corners, with the
       insertion delay of each clock tree
   * - netlist
     - Verilog gate-level netlist, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the block's constraints for func and shift

Revisions
---------

Both revisions ship, and either fits the same place in the chip. They have
the same outline, pins, clock trees, SRAM positions and flops.

.. list-table::
   :header-rows: 1

   * - Revision
     - Use
     - Hold uncertainty
     - Maximum transition
   * - A
     - base revision
     - 0.04 ns
     - 1.5 ns
   * - B
     - grade-1 stepping
     - 0.06 ns
     - 1.0 ns

Revision B is made by an ECO script on the routed revision A database. It adds
or resizes at most 1,500 instances, moves no other cell by more than 10 um and
keeps setup met. It is proved equivalent to the unchanged RTL and signed off
with its own configuration, kerrera_rdp_eco. The function seen at the ports is
the same in both revisions.
