Kerrera-RDP integration notes
=============================

Kerrera-RDP is the link repeater datapath of the video tunneling chip, and it
is delivered as one flat hard block on IHP SG13G2. It takes soft PAM-16
symbols from the west port's equalizer on rx_clk, decodes and corrects them,
and sends level indices to the east port on tx_clk. The 130-bit back-channel
bus crosses it from east to west on tx_clk, and software reaches it through an
AHB-Lite slave on hclk at the north edge. The block has its own clock trees,
its own power grid up to TopMetal1 and its own scan chains. What the ports and
registers do is given in the Kerrera-RDP interface document, and how the
floorplan was sized is given in the Kerrera-RDP specification, section
Floorplan.

Two revisions ship, and either fits the same place in the chip. Revision A is
the base layout with change CR-1 and the mend of the register crossings'
held words made in metal alone on its spare cells.
Revision B, the grade-1 stepping, is an ECO on revision A's routed layout for
tighter hold and transition limits. It keeps revision A's
outline, pins, clock trees, flops and SRAMs, so everything below holds for
both unless the section on revisions says otherwise.

Revision A's layout comes from the third make of release 1.2 (record
release-1.2), which built the base at commit 7a72de4 and everything after it
at commit cde23d2. Its base is run route-18, and change CR-1 and the
held-word mend were made on it in metal in run metal-09. Route-18's final
DEF and netlist equal those of route-17, a trial base of the same inputs,
byte for byte (record metal-08), and its flow report equals route-15's.
Route-15 and route-14 differ from route-13, the base of the first make of
release 1.2 at commit 62b5980, because since commit e93e6ae the flow reads
copies of the SRAM LEFs that carry the macros' own metal behind each input
pin, for the antenna checker (records antenna-strict and route-14). The
first make's layouts (route-13, metal-05 and revb-15) are superseded, and so
are those of the make at commit 9bcf3ea (route-15, metal-07 and revb-18),
which have the crossing fault that the mend removes. The sections Spare
cells and Revisions give the figures of route-18 and metal-09. Route-15's
DEF has the same die, pins, SRAM places and supply wiring as route-13's and
route-10's.

The same make gives the other figures of revision A. The ports' timing
tables, the mean clock arrivals and the views' read-back figures come from
run views-a on metal-09, the clock skew from metal-09's final clock-pin
listing, and the static drop and power from its sign-off run signoff-24.
Revision B's figures come from run revb-20 (section Revisions), from its
sign-off run signoff-25 and from run views-b on it.

The outline, pins, first cells, supply straps and back-channel wire were
measured by flow/scripts/integration_figures.py, the script of ``make
integration-figures``, on metal-09's and revb-20's final databases in the
same build. Except for the back-channel wire, it gives the same figures as
on route-08 and revb-08 (release 1.0), which the tables below name. Release
1.1's runs appear only beside release 1.2's, for comparison, and are named
there: route-10 and revb-10 in the sections Supply, Back-channel bus,
Revisions and Rebuilding, and signoff-13 and signoff-14 in the sections
Revisions and Rebuilding. Route-10 is the layout that ``make signoff`` built
from a clean checkout of commit 3d64ce7 (release 1.1) and an empty build
folder, and revb-10 is its ECO in the same make. Figures of other runs name
their run.

Outline
-------

The die is a 2:1 rectangle. It is sized so that the standard cells at RTL
freeze (1,140,868 um2 after routing, without fill, run signoff-02) and the
eleven SRAMs (1,540,599 um2) fill 52% of the core. Coordinates below count
from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure (route-08)
     - Value
   * - Die
     - 3,250.80 x 1,625.40 um (5.284 mm2)
   * - Core
     - 3,230.40 x 1,602.72 um, from (10.08, 11.34)
   * - South SRAM strip
     - y = 11.34 to 231.11 um, with a gap at x = 1,793.17 to 2,537.28 um
   * - Middle SRAM strip
     - y = 924.42 to 1,144.19 um, with a gap at x = 1,385.81 to 1,864.32 um
   * - North SRAM strip
     - y = 1,393.98 to 1,613.75 um, with a window at x = 695.57 to
       1,864.32 um
   * - rx channel
     - between the south and middle strips, 693.31 um high
   * - tx channel
     - between the middle and north strips, 249.79 um high

The south edge has no pins. The SRAMs block Metal1 to Metal4 over their
whole area, and our signals and grid cross them on Metal5.

Pins
----

Signal pins sit on three edges, each group beside the channel that uses it.
The west and east pins are 0.72 x 0.20 um on Metal3, and the north pins are
0.20 x 0.72 um on Metal4, all on the die edge. The table gives the range of
pin centres along each edge. The LEF abstract has every shape.

.. list-table::
   :header-rows: 1
   :widths: 9 9 52 8 22

   * - Edge
     - Layer
     - Ports
     - Pins
     - Centres (route-08)
   * - west
     - Metal3
     - rx_symbols[31:0], rx_valid, rx_rst_n, rx_frame
     - 35
     - y = 798.84 to 827.40 um
   * - west
     - Metal3
     - rx_clk
     - 1
     - y = 884.52 um
   * - west
     - Metal3
     - bc_out_data[127:0], bc_out_valid, bc_out_last
     - 130
     - y = 1,245.72 to 1,354.08 um
   * - east
     - Metal3
     - bc_in_data[127:0], bc_in_valid, bc_in_last
     - 130
     - y = 1,184.40 to 1,292.76 um
   * - east
     - Metal3
     - tx_clk, tx_rst_n, tx_symbols[15:0], tx_valid, tx_frame
     - 20
     - y = 1,293.60 to 1,309.56 um
   * - north
     - Metal4
     - hresp, hreadyout, scan_out[7:0]
     - 10
     - x = 736.32 to 744.96 um
   * - north
     - Metal4
     - hclk, hresetn, hsel, hwrite, hready, hsize[2:0], htrans[1],
       haddr[11:2], hwdata[8], hwdata[5:0], hrdata[31:0], irq, scan_en,
       test_mode
     - 61
     - x = 1,574.40 to 1,632.00 um
   * - north
     - Metal4
     - scan_in[7:0], htrans[0], haddr[1:0], hwdata[31:9], hwdata[7:6]
     - 36
     - x = 1,790.40 to 1,824.00 um

The bus pins are placed in bit order, bit 127 at the south end, valid and
last at the north end. The third north group holds the scan inputs and the
28 AHB-Lite inputs that no register reads (see the interface document,
section Register port).

Each pin meets exactly one cell inside the block, except the unread inputs
and hclk. The table counts them in metal-09 and revb-20, which agree. In
release 1.0 and 1.1 (route-08, route-10) scan_en met two sg13g2_buf_4, and
352 pins met one.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Pins
     - Count
     - First cell inside
   * - every other input and output, scan_en among them
     - 353
     - sg13g2_buf_4
   * - rx_symbols, rx_valid, rx_frame, scan_in[1], scan_in[4], scan_in[5]
     - 37
     - sg13g2_dlygate4sd3_1 (hold delay)
   * - rx_clk, tx_clk
     - 2
     - sg13g2_buf_16
   * - hclk
     - 1
     - two sg13g2_buf_16
   * - hreadyout, hresp
     - 2
     - sg13g2_tiehi, sg13g2_tielo
   * - the 28 unread AHB-Lite inputs
     - 28
     - none

Supply
------

The block has one supply pair, VDD and VSS. The SRAMs' periphery and array
supplies are both joined to VDD inside the block.

The supply pins are TopMetal1 straps, 6.0 um wide, which run the whole
height of the die from north to south. Each net has one strap in every
151.2 um, and VSS lies 75.6 um west of VDD. Inside the block, Metal5 straps
run east to west under TopMetal1, 2.0 um wide on a 113.4 um pitch over the
channels and on a 30.24 um pitch over the SRAMs, whose Metal4 supply pins
they join. Metal1 rails feed the cells.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Net
     - Straps
     - Strap centres (route-08)
     - Feed points at the assumed crossings
   * - VDD
     - 21
     - x = 123.48 to 3,147.48 um
     - 231 (11 chip straps, y = 37.8 + 151.2 k um)
   * - VSS
     - 22
     - x = 47.88 to 3,223.08 um
     - 220 (10 chip straps, y = 113.4 + 151.2 k um)

TopMetal2 belongs to the chip. The chip feeds the block from its own
TopMetal2 straps, which must run east to west so that they cross ours, and
it places the TopVia2 cuts at the crossings. We assume one VDD and one VSS
chip strap in every 151.2 um, VDD centred 37.8 um and VSS 113.4 um above
the die's south edge. The sign-off takes its feed points at exactly those
crossings. flow/scripts/power_sources.py writes them from the routed
database into signoff/kerrera_rdp.power.toml, and ``make signoff`` stops when
the file that it writes differs from the committed one.

On route-03, route-04, revb-04, route-07, revb-07, route-08, revb-08,
route-10, revb-10, route-13, revb-15, route-15, revb-18, route-18 and
revb-20 the script gives exactly the committed file, 231 VDD and 220 VSS
feed points.

A chip grid with another pitch or offset gives other feed points. Its
values then go into power_sources.py, and the drop below must be measured
again with them.

IR drop
~~~~~~~

The static drop limit of the specification, 3% of the supply on each rail,
is the block's share of the chip's budget. It is counted from the feed
points to the cells, at the workload's power at the typical corner (1.20 V,
so 36 mV). The drops of the levels add. A cell in this block sees the chip
grid's drop at the crossing above it plus ours, so the chip must hold its
own drop at every crossing to its budget less our 3%. The block has no
hardened partition of its own, so the 3% is not divided further.

Both sign-off runs below fed VDD at the 231 and VSS at the 220 points of the
committed power file.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - VDD
     - VSS
     - Run
   * - Static drop, typical corner, workload, revision A
     - 0.1795% (2.15 mV)
     - 0.22425% (2.69 mV)
     - signoff-24 (metal-09)
   * - Power, typical corner, workload, revision A
     - 97.43 mW
     -
     - signoff-24 (metal-09)
   * - Static drop, typical corner, workload, revision B
     - 0.17983% (2.16 mV)
     - 0.224% (2.69 mV)
     - signoff-25 (revb-20)
   * - Power, typical corner, workload, revision B
     - 97.75 mW
     -
     - signoff-25 (revb-20)

Clocks
------

The three clocks are asynchronous to each other, and every crossing between
them lies inside the block behind two-flop synchronizers. The chip need not
relate them.

Each clock enters at its own pin and has its own tree, which balances it to
our registers and SRAM clock pins within the specification's 0.6 ns. The
chip delivers each clock to the pin only and must not balance into the
block. The SRAMs are clocked slightly earlier than the flops that launch
into them, within the same 0.6 ns, to meet their input hold.

The mean arrival is the mean clock latency from the pin to our registers
(SRAMs and clock gates left out), measured with an sg13g2_buf_4 driving the
pin, extracted parasitics and the 5% derates. The hand-off SDCs carry these
values. The Liberty models see the bare pin without the driving cell, which
gives the smaller figure in brackets. The table gives run views-a on
metal-09 (its arrivals files and hand-off SDCs). Revision A's sign-off run
signoff-24 measured the same mean arrivals.

.. list-table::
   :header-rows: 1
   :widths: 11 8 13 20 20 20

   * - Clock
     - Edge
     - Period
     - Mean arrival, slow
     - Mean arrival, typical
     - Mean arrival, fast
   * - rx_clk
     - west
     - 8.331 ns
     - 3.013 (2.854) ns
     - 1.922 (1.832) ns
     - 1.321 (1.273) ns
   * - tx_clk
     - east
     - 8.331 ns
     - 2.937 (2.834) ns
     - 1.871 (1.813) ns
     - 1.290 (1.258) ns
   * - hclk
     - north
     - 16.666 ns
     - 1.227 (1.053) ns
     - 0.784 (0.685) ns
     - 0.527 (0.473) ns

Both link clocks are constrained at their fastest, 120 MHz plus 200 ppm. The
corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C, with the SRAMs' fast view at -55 C).

The project's skew check (flow/checks/clock_skew.py) on the final clock-pin
listing of metal-09 reads the spread of register and SRAM clock arrivals
below. Every clock is within the 0.6 ns at both corners, and every SRAM
clock arrives before the register mean, as planned. On route-18 the check
gives the same figures, although the two listings differ at 1,835 of their
7,754 clock pins, by at most 1.6 ps. On route-03, without the SRAM clock
stage, routing had left five tx_clk SRAMs before the earliest register and
the tx_clk spread at 0.693 ns (record route-04).

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 16 16 16

   * - Clock (metal-09)
     - Registers
     - Arrival, slow
     - Skew, slow
     - Skew, fast
     - SRAM clocks
   * - rx_clk
     - 4,496
     - 2.899 to 3.383 ns
     - 0.484 ns
     - 0.202 ns
     - 0.027 to 0.265 ns early
   * - tx_clk
     - 2,036
     - 2.908 to 3.453 ns
     - 0.545 ns
     - 0.228 ns
     - 0.035 to 0.176 ns early
   * - hclk
     - 1,200
     - 1.022 to 1.388 ns
     - 0.366 ns
     - 0.155 ns
     -

Port timing
-----------

Every port budget counts from the mean clock arrival at our registers, not
from the clock pin. An input budget is the time that the chip may take from
that arrival to our pin, and an output budget is the time that the chip
needs after our pin. The minimum external delay is 0 on every port.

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
   * - scan_in[k], scan_out[k]
     - north
     - chain k's clock
     - 30% of the period (2.5 ns on a link clock and 5.0 ns on hclk in
       func, 12 ns in shift)

A chip-level timer that starts from the clock pin sees an input delay of the
budget plus the mean arrival at that corner, and an output delay of the
budget less it. The hand-off SDCs are written that way. Every input is timed
with an sg13g2_buf_4 driving it and every output with a 25 fF load, so a
larger load needs a buffer on the chip's side. The revision's maximum
transition (1.5 ns in A, 1.0 ns in B) holds at our pins too.

The tables below give the block's own side of each port group as the Liberty
models state it, against the clock pin, for func mode and for shift mode.
Setup and hold are the worst over the group's pins, and clock to output is
the latest and the earliest. They are taken from the harness figures of
views-a on metal-09 (release 1.2's third make) by flow/scripts/views_port_table.py.
The models are within 2.1 ps of the flat timing in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 14

   * - Ports, func (views-a on metal-09)
     - Figure
     - Slow
     - Typical
     - Fast
   * - rx_symbols, rx_valid, rx_frame
     - setup, hold
     - -1.691, 2.083 ns
     - -1.134, 1.348 ns
     - -0.823, 0.959 ns
   * - bc_in_data, bc_in_valid, bc_in_last
     - setup, hold
     - -1.181, 2.255 ns
     - -0.772, 1.424 ns
     - -0.549, 0.986 ns
   * - AHB-Lite inputs
     - setup, hold
     - 6.218, 0.353 ns
     - 3.494, 0.246 ns
     - 2.069, 0.196 ns
   * - tx_symbols, tx_valid, tx_frame
     - clock to output
     - 3.305 to 3.946 ns
     - 2.103 to 2.461 ns
     - 1.451 to 1.653 ns
   * - bc_out_data, bc_out_valid, bc_out_last
     - clock to output
     - 3.480 to 4.508 ns
     - 2.214 to 2.785 ns
     - 1.524 to 1.837 ns
   * - hrdata, hreadyout, hresp, irq
     - clock to output
     - 1.429 to 1.705 ns
     - 0.914 to 1.073 ns
     - 0.633 to 0.729 ns

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 14

   * - Ports, shift (views-a on metal-09)
     - Figure
     - Slow
     - Typical
     - Fast
   * - scan_in, chains 0 to 4 (rx_clk)
     - setup, hold
     - -1.521, 2.194 ns
     - -1.020, 1.415 ns
     - -0.739, 1.006 ns
   * - scan_in, chains 5 and 6 (tx_clk)
     - setup, hold
     - -1.787, 2.263 ns
     - -1.151, 1.470 ns
     - -0.806, 1.045 ns
   * - scan_in, chain 7 (hclk)
     - setup, hold
     - -0.474, 0.590 ns
     - -0.321, 0.387 ns
     - -0.243, 0.289 ns
   * - scan_out, chains 0 to 4 (rx_clk)
     - clock to output
     - 3.811 to 4.463 ns
     - 2.431 to 2.849 ns
     - 1.662 to 1.962 ns
   * - scan_out, chains 5 and 6 (tx_clk)
     - clock to output
     - 3.447 to 4.677 ns
     - 2.182 to 2.957 ns
     - 1.497 to 2.003 ns
   * - scan_out, chain 7 (hclk)
     - clock to output
     - 1.850 to 1.937 ns
     - 1.176 to 1.229 ns
     - 0.799 to 0.833 ns

A negative setup means that data may reach the pin after the clock edge
reaches the clock pin, because the tree delays the capturing registers.
The link inputs need a long hold for the same reason, so the chip must keep
data at the pin for that long after the clock edge at the pin. These
figures were timed flat on the routed netlist and SPEFs with the model's
constraints (see Hand-off views).

rx_rst_n and tx_rst_n have no budget. They may change at any time, and the
SDCs bound each to one period of its clock to every pin that it reaches,
without a hold check. scan_en and test_mode are held by case analysis in
both modes, so the chip must settle them before the first clock edge of a
mode.

Resets
------

Each domain has its own active-low reset, and each can be asserted alone. A
reset never crosses into another domain as a reset. What a reset of one
domain does to the others, and which cycle takes the first transfer, is
given in the interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 11 7 44 38

   * - Reset
     - Edge
     - Assertion and release
     - First transfer taken
   * - rx_rst_n
     - west
     - asserted and released through a two-stage synchronizer on rx_clk,
       so the rx domain enters reset on the second rx_clk edge after the
       pin falls, and not at all while rx_clk is stopped
     - on the third rx_clk edge after the pin rises
   * - tx_rst_n
     - east
     - asserted asynchronously, released through a two-stage synchronizer
       on tx_clk
     - on the third tx_clk edge after the pin rises
   * - hresetn
     - north
     - taken directly by the AHB-Lite slave, and must be released
       synchronously to hclk
     - on the first hclk edge after release

hresetn is timed like any other AHB-Lite input, by recovery and removal
against the 7.5 ns budget. In test_mode the two link synchronizers pass
their pins straight through.

Bring-up
--------

The block leaves hresetn with CTRL at 0x0000_013F: every tunnel enabled and
TX_HOLD set (change CR-1 in the interface document). The west port queues
cells from the first frame, but the east port sends only idle cells until
software clears TX_HOLD. After hresetn, alone or with the link resets,
software must therefore:

#. read ID to tell the layout's metal revision, which ID[7:0] counts
   (0x4B52_0100 for the base layers of release 1.1, 0x4B52_0101 with
   CR-1);
#. clear IRQ_STATUS and set IRQ_ENABLE as needed;
#. write CTRL with TX_HOLD clear and TUNNEL_EN as required (0x0000_003F
   enables every tunnel).

Cells queued while TX_HOLD was set then leave first, in order within each
tunnel. A queue that fills before the write drops further cells of its
tunnel and counts them in CELLS_DROP_FULL[q]. With a fully loaded link in
one tunnel, a video or Ethernet queue (39 cells) fills in about 11.7 us and
the control queue (19 cells) in about 5.7 us, at 38 cells per 1,362
cycles of 8.33 ns.

An hresetn alone, such as a fabric reset, therefore stops the east
traffic. Cell slots decided more than 24 hclk cycles after it ends carry
idle cells until software writes CTRL again. A reset of tx_rst_n alone
needs no write, because the tx domain holds only until the register's value
arrives, within 40 tx_clk cycles.

Scan
----

The block has full scan with eight chains, scan_in[k] to scan_out[k], each on
one clock only. In shift mode scan_en and test_mode are high and all three
clocks run at 40 ns (25 MHz). In func mode both are low. While scan_en is
high, every SRAM's memory enables are held low, so a shift neither reads
nor writes an SRAM. The SRAMs are in no chain, and the clock gates take
scan_en on their test input.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Clock
     - Flops (route-08)
   * - 0
     - rx_clk
     - 900
   * - 1 to 4
     - rx_clk
     - 899 each
   * - 5, 6
     - tx_clk
     - 1,018 each
   * - 7
     - hclk
     - 1,200

The chains hold 7,732 flops in all, so the longest chain shifts in 1,200
cycles, 48 us at 25 MHz. They are stitched by location after placement,
so the order of flops within a chain can change from one build to the
next. The flow writes each chain's order to 7_scan_order.txt in its build
folder, and the netlists hold the stitched chains.

Spare cells
-----------

The base layers carry spare cells, so that a late change can be made in
metal alone (change CR-1 and the held-word mend, section Revisions). They stand in
clusters of two abutting rows, placed and fixed before global placement, so
that the logic is placed around them. flow/scripts/spares.tcl places them
from the settings in flow/config.mk, section SPARE CELLS.

* Every cluster holds one each of sg13g2_inv_1, nand2_1, nand3_1, nor2_1,
  nor3_1, a21oi_1, o21ai_1, mux2_1, xor2_1 and buf_1, an antenna diode
  (sg13g2_antennanp) and three tie cells (one tiehi, two tielo) that hold
  every input, with at most 8 loads on each.
* One cluster in four, every second one of the grid in x and in y, also
  holds an sg13g2_sdfrbp_1, an sg13g2_sdfbbp_1 and two more tielo cells for
  their inputs. Every flop input is tied low except SET_B, which is tied
  high, so the flops are on no scan chain and take no clock from the tree.
* The clusters stand on a square grid of 180 um, each at the free spot
  nearest its grid point, and one more goes wherever a row is left further
  than the reach from every cluster. No row point then lies more than
  127 um from a grid point, which leaves room for half a cluster within
  the 150 um reach that every gate kind must meet, and the flop clusters,
  360 um apart, meet the 300 um reach of each flop kind.
* The gates and tie cells are dont_touch and every spare is FIRM, so that
  placement repair, the flow's ECO rounds and revision B's ECO neither use,
  resize nor move them.

Run route-18 placed 125 clusters (120 on the grid and 5 for coverage), 37
of them with flops. They hold 1,898 spare cells of 20,860 um2, which is
1.76% of route-18's 1,182,668 um2 of standard cells: 1,250 gates, 74 flops,
125 diodes and 449 tie cells (125 tiehi, 324 tielo). The own check
flow/checks/spare_cells.py measures every kind's reach from every standard
cell on the final database, and checks the ties, the open outputs and the
flops' inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (route-18)
     - Value
     - Limit
   * - Clusters, with flops
     - 125, 37
     -
   * - Spare kinds
     - 15 of 15
     -
   * - Spare area
     - 20,860 um2, 1.76%
     - 2%
   * - Worst reach, gate kinds, ties and diode
     - 135.9 um (inv_1)
     - 150 um
   * - Worst reach, sdfrbp_1 and sdfbbp_1
     - 271.3 um (sdfrbp_1)
     - 300 um
   * - Tie nets
     - at most 8 loads
     - 8
   * - Outputs of the 1,324 gates and flops
     - all open
     -
   * - Flops off the clock nets, SET_B high
     - 74 of 74
     -

Revision A uses ten of them (run metal-09, section Revisions): six gates
for change CR-1 and four tie-high cells for the held-word mend. In metal-09
the other 1,888 stay unused, each input on a tie
cell of its cluster, and the outputs of the 1,318 unused gates and flops
are open. Because global_connect skips dont_touch cells,
flow/scripts/spares.tcl joins the spares' supply pins to VDD and VSS when it
places them. In route-18 no supply pin was left for the metal ECO of
metal-09 to join.

Back-channel bus
----------------

bc_out_data, bc_out_valid and bc_out_last equal bc_in_data, bc_in_valid and
bc_in_last exactly two tx_clk cycles earlier, so the back-channel block must
run on tx_clk at both ends. Apart from scan, no logic of ours reads or
drives the bus. The data stages have no reset. The valid and last stages
are cleared by the tx reset, and bc_out_valid and bc_out_last stay low while
the tx domain is in reset.

The bus crosses the block in the tx channel, between the middle and north
SRAM strips, and its east-west wires share Metal5 with the grid's straps.

In metal-09, as in route-10 and route-08, both register stages are placed
at the west end of the tx channel (x = 471 to 1,056 um), so the east port
segment is the long one. Segment lengths are summed over the 130 bits and
their buffers. Every net of the three segments has a load. In route-08 nine
sg13g2_buf_1 cells on second-stage outputs drove nothing, which the scan
stitch stage now removes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Segment (metal-09)
     - Nets
     - Wire
     - On Metal5
     - On Metal3
   * - bc_in pins to stage 1
     - 451
     - 336.3 mm
     - 69%
     - 29%
   * - stage 1 to stage 2
     - 139
     - 8.5 mm
     - 15%
     - 42%
   * - stage 2 to bc_out pins
     - 275
     - 99.6 mm
     - 70%
     - 24%

In revb-20 the first segment also has 451 nets, with 336.2 mm of wire.
The second has one more net (140), from a buffer that the ECO added, and 6%
of its wire on Metal5 and 51% on Metal3. On the bc_out nets the ECO added
141 buffers and delay cells, so the third segment has 416 nets and 101.1 mm
of wire, 59% on Metal5 and 34% on Metal3. In release 1.1 the three
segments of route-10 had 448, 136 and 270 nets and 334.8, 8.6 and
100.0 mm of wire.

Hand-off views
--------------

``make views`` builds the views of both revisions from their routed
folders, revision A from build/metal into build/views/a (``make views-a``)
and revision B from build/revb into build/views/b (``make views-b``). Each
view is read back before it counts as built. Nothing that it builds is
committed.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Contents
     - Read back
   * - kerrera_rdp.gds
     - the layout with the SRAM macros
     - opened by KLayout, one top cell inside the abstract's outline, every
       LEF pin labelled on its own shape and layer, and every drawn metal
       blocked in the LEF
   * - kerrera_rdp.lef
     - outline, signal pins, TopMetal1 supply pins, and every layer that
       the block uses blocked whole
     - linked by OpenROAD with the Liberty model as one instance in a
       harness, and the pins of both agree
   * - kerrera_rdp.v
     - logical netlist without fill, decap, tap or antenna cells
     - linked under the harness with the expected instance count and no
       physical cell
   * - kerrera_rdp.timing.v
     - the same with the antenna diodes, which the SPEFs name
     - read with each SPEF, and timed flat
   * - kerrera_rdp.pg.v
     - the physical netlist with supplies, for LVS
     - read by Yosys against models of every LEF macro with its supply
       pins, every supply pin on the block's VDD or VSS port, and every
       instance of kerrera_rdp.v there with the same cell and signal nets
   * - kerrera_rdp_CORNER.spef
     - parasitics at slow, typical and fast
     - every net with a load annotated in OpenSTA
   * - kerrera_rdp_CORNER.lib
     - port timing at slow, typical and fast, func mode
     - setup, hold and clock to output at every port within 5 ps of the
       flat timing of the same corner and mode
   * - kerrera_rdp_shift_CORNER.lib
     - port timing at slow, typical and fast, shift mode
     - the same as the func models
   * - kerrera_rdp_MODE_CORNER.sdc
     - stand-alone constraints for func and shift at each corner
     - read by the flow's constraint reader on the timing netlist and SPEF,
       and the mean arrivals written equal the ones measured there

Each Liberty model is written by OpenSTA's write_timing_model in a session
of its own with one corner and one mode loaded, from an SDC without driving
cells. With several corners in one session the fast model takes the slow
corner's clock to output, which hides hold misses at the chip level. The
same session measures the mean clock arrivals under the revision's SDC of
that mode, and the hand-off SDC of the mode and corner takes them.

The Yosys models of the cells and SRAMs are written from the kit's LEFs
into the build folder at each run, because the kit's Verilog models have no
supply pins. Fill, decap and antenna cells are the only instances that
kerrera_rdp.pg.v may add to kerrera_rdp.v, and VDD and VSS the only nets.
``make views-cases`` shows each read-back check failing on a bad input,
among them a netlist with one instance's VDD on VSS and one with a VDD pin
left open.

Runs views-a on metal-09 and views-b on revb-20 were made by ``make
views-a`` and ``make views-b`` at commit cde23d2 in the build folder of both
layouts, while that folder's ``make signoff`` was still running the sign-off
runs, and no stage of either layout ran again (views-a 19:05 to 19:17,
views-b 19:38 to 19:51). views-a gave the results below. The finish stage
renames the ECO rounds' clock-trim buffers and their nets, whose names began
with a digit, before the netlists are written.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step (views-a on metal-09)
     - Time
     - Result
   * - abstract and netlists
     - 10.1 s
     - written, 73,269 instances in the logical netlist
   * - Liberty models and arrivals
     - 51 to 66 s each
     - func and shift at slow, typical and fast, each in a session of
       its own
   * - GDS
     - 3.1 s
     - top cell kerrera_rdp, 423 signal and 2 supply pins, 0 problems
   * - abstract and model in the harness
     - 0.4 to 0.6 s a model
     - linked as one instance, 423 signal pins agree, 780 figures
   * - logical netlist under the harness
     - 2.5 s
     - 73,269 instances of 54 cells linked, no physical cell
   * - physical netlist (pg.v)
     - 40.5 s
     - 248,184 instances of 59 cells read by Yosys, 496,379 supply pins
       on VDD or VSS, 0 problems; 73,269 logical instances and 72,456
       nets as in the logical netlist
   * - SPEF annotation and flat timing
     - 24 to 32 s each
     - every net with a load annotated at each corner in both modes
   * - Liberty against flat timing
     -
     - 201 input and 189 output arcs at each corner, largest difference
       2.1 ps in func and 2.0 ps in shift against the tolerance of 5 ps
   * - hand-off SDCs
     - 20 to 27 s each
     - read back for func and shift at each corner, mean arrivals as
       written (rx_clk 3.013, tx_clk 2.937, hclk 1.227 ns at slow), worst
       func slack +0.042 ns setup and +0.101 ns hold at slow, +0.051 ns
       hold at fast

Each Liberty model holds one cell, kerrera_rdp, with the setup and hold of
every input, the clock to output of every output as a table over load, and
the latest and earliest latency of each clock tree. Its limits are these:

* It covers one mode. Case analysis holds scan_en and test_mode low in the
  func models (kerrera_rdp_CORNER.lib) and high in the shift models
  (kerrera_rdp_shift_CORNER.lib, every clock at 40 ns), so the chip loads
  the model of the mode that it times. Capture cycles are in neither.
* The kit's scan flops check D and SCD whatever SCE holds, so both modes
  have the same arcs, at scan_in and scan_out as well as at the functional
  ports, at nearly the same values. They differ at rx_rst_n and tx_rst_n.
  In shift, test_mode passes these through the reset synchronizers, so
  their setup and hold arcs reach the reset pin of every register in
  their domain, and their setup figure is far larger than in func.
* rx_rst_n and tx_rst_n are asynchronous at our pins, but the model still
  gives them setup and hold arcs to the synchronizers' first stages. A chip
  timer must not close these against the clock. The hand-off SDC bounds
  them as above.
* Setup and hold are single values, not tables over the data and clock
  transitions, so the chip's own transitions at our pins do not change
  them.
* It has no supply pins, so a chip-level power flow takes VDD and VSS from
  the LEF.
* Its area is the sum of the instances' areas with fill, 4,685,927 um2 in
  views-a on route-08, not the outline. The LEF gives the outline.

Revisions
---------

Revision A is the base layout of run route-18, built with release 1.1's
register values and register crossings, with change CR-1 (interface document,
section Changes) and the held-word mend made in metal alone (run metal-09,
``make metal-gds``). flow/scripts/metal_patch.py compares the base's
synthesis with that of the changed RTL and maps each difference onto the
nearest spares.

* CR-1 changes three registers. An inverter goes before D and one after Q of
  CTRL's TX_HOLD flop (spare_116_inv_1, spare_117_inv_1) and of the tx
  copy's (spare_081_inv_1, spare_082_inv_1), which then store the inverse
  and reset to 1, and an a21oi_1 with an inverter (spare_123_a21oi_1,
  spare_123_inv_1) adds the ID read to hrdata[0].
* The mend changes the enable of the held word's clock gate in each of the
  four crossings, which loses its reset term. The cell that drives the
  enable alone (a nand2_1 in the counter senders, an o21ai_1 in the CTRL
  senders) gets its reset input from a spare tie-high net instead
  (spare_071_tiehi_2, spare_082_tiehi_1, spare_116_tiehi_1 and
  spare_081_tiehi_2, 49 to 192 um away), so that the gate opens on a load
  alone. Each of those tie nets keeps at most 8 loads.

The patch written in metal-09 equals eco/metal.patch, which lists each
spare, its function and the pins that move.

In metal-09 no cell was added, removed, resized or moved, and only the
patch's 26 nets were routed again, on Metal1 to Metal4 and Via1 to Via3. One
of them, the register output u_ahb_regs.ctrl[6], lost its shapes on Via4 and
Metal5, because its two functional loads move to the output of
spare_117_inv_1. Nothing was added on Via4 or above, and TopMetal1 is the
base's. The metal ECO's final check found no DRC or antenna violation in the
patch area or on the patch nets. The spare, unloaded-cell, scan shift,
four-state reset and strict antenna checks of metal-09 pass.

Revision A's database is read again from LEF and DEF, and it then lacks what
only the base's database held. The metal ECO therefore gives 28 master pins
the base's CLOCK pin type back and copies the base's five global_connect
supply rules (metal-09). Without the pin types revision B's ECO froze no
register (run revb-13), and without the supply rules it left its new cells
and fill off VDD and VSS (run revb-14). Software tells the two layouts apart
by ID[7:0] (section Bring-up).

Revision B differs from revision A only in two limits and in the cells that
its ECO adds or resizes to meet them. The outline, pins, clock trees,
flops, SRAMs and their places, and the function seen at the ports are the
same, so the LEF, the pin table and the reset and scan behaviour above hold
for both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Revision A
     - Revision B
   * - Use
     - base revision
     - grade-1 stepping
   * - Hold uncertainty
     - 0.04 ns
     - 0.06 ns
   * - Maximum transition
     - 1.5 ns
     - 1.0 ns
   * - Constraints
     - constraints/func.sdc, shift.sdc
     - eco/func.sdc, shift.sdc (revision A's, then the two limits)
   * - Sign-off configuration
     - signoff/kerrera_rdp.toml
     - signoff/kerrera_rdp_eco.toml, with a [frozen] table
   * - Build folder
     - build/metal (the base in build/flow)
     - build/revb

Revision B is made by an ECO script on revision A's routed database
(flow/scripts/revb*.tcl with eco_edit.tcl and eco_route.tcl, and its
settings in eco/settings.mk). It adds or
resizes at most 1,500 instances, antenna diodes included, and moves no other
cell by more than 7 um in x or in y, which keeps every move under the 10 um
that the ECO may displace a cell. Flops, clock gates, SRAMs and clock
drivers keep their master and place. Setup must still be met, the netlist
is proved equivalent to revision A's synthesized netlist, and hold buffers
stay under 8% of the cell area.

Because its hold and transition limits are tighter, revision B's Liberty
models, SPEFs and netlists differ from revision A's in the added delay cells
and buffers. Its port figures and mean clock arrivals must be taken from its
own views, since a repaired net near a port or a clock pin can move them.

Revision B of release 1.2's third make was built from metal-09 in run
revb-20, in two repair rounds, each on the extraction of the layout before
it. Its ECO added 540 buffers (sg13g2_buf_4), 104 delay cells
(sg13g2_dlygate4sd3_1) and 63 antenna diodes and resized none (707 changes),
moved no other cell, and left every register, SRAM and clock cell as it was.
Each net with a pin over 0.75 ns at a round's start got a buffer beside its
driver, so that the nets rerouted beside it could not take it over 1.0 ns.
The buffer takes at most seven loads. On a net of eight the load nearest the
driver stays on it, so that both nets keep room for an antenna diode within
the fanout limit (record revb-17). Its sign-off run signoff-25 gives setup
+0.182 ns and hold +0.017 ns at the fast corner with 0.06 ns of uncertainty,
and no pin over its transition limit. The pin nearest its limit is the input
of the output buffer of bc_out_data[61], at 0.904 ns of 1.0 ns at the slow
corner. Its own checks give hold buffers 1.28%, utilization 52.76% and skew
0.483, 0.574 and 0.368 ns (rx_clk, tx_clk, hclk). Release 1.1's revision B
was revb-10, on route-10 (635 changes, setup +0.091 ns, hold +0.028 ns in
signoff-14).

Run views-b on revb-20 passed every read-back: the GDS with 423 signal and
2 supply pins, 73,913 instances linked under the harness, the physical
netlist with 248,444 instances and every supply pin on VDD or VSS, every
loaded net annotated at each corner, the Liberty models within 1.9 ps of
the flat timing in func and in shift, and the hand-off SDCs with mean
arrivals of 2.993 ns (rx_clk), 2.945 ns (tx_clk) and 1.230 ns (hclk) at the
slow corner. Their worst func slacks are +0.182 ns setup and +0.073 ns hold
at slow, and +0.029 ns hold at fast with the 0.06 ns uncertainty.

The final report of route-18 counts what the ECO must mend. At the slow
corner 432 pins exceed 1.0 ns of transition (route-10: 376).

Rebuilding
----------

Both revisions build from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make flow-gds``
     - the base's layout with its spare cells and its GDS in build/flow
   * - ``make metal-gds``
     - revision A in build/metal, change CR-1 and the held-word mend made
       in metal on the base in build/flow (built first if need be), and its
       GDS
   * - ``make revb``
     - revision B's ECO on build/metal/final.odb to its GDS in build/revb
       (another revision A folder can be given with REVA_DIR, and is used
       as it stands)
   * - ``make signoff-a``
     - revision A's sign-off run and its own checks: skew, hold-buffer
       area, utilization, outline, pin sides, scan shift, four-state reset,
       unloaded cells and the feed points against the committed power file
   * - ``make signoff-b``
     - revision B's sign-off run and its own checks: the ECO's change count
       and moves, its SDCs, skew, hold-buffer area, utilization, outline,
       pin sides, feed points and unloaded cells
   * - ``make release``
     - ``signoff run --release`` on both revisions
   * - ``make signoff``
     - all of the above, from an empty build folder if need be, within one
       six-hour window on this machine (see below)
   * - ``make integration-figures``
     - the outline, pins, first cells, supply straps and back-channel wire
       of both finished layouts, as this document gives them
   * - ``make views``
     - the hand-off views of both revisions, each read back

The third make of release 1.2 (record release-1.2) built the base by ``make
flow-gds`` at commit 7a72de4 in 1 h 36 min (route-18). ``make -k -j4 signoff
SIGNOFF_RECORD=--record`` at commit cde23d2 then ran in the same build
folder: 5 min for the metal ECO (metal-09), 42 min for revision B's ECO
(revb-20) beside revision A's sign-off run of 64 min (signoff-24), 64 min
for revision B's sign-off run (signoff-25) and 18 min for revision A's
release run (release-a-09) and 17 min for revision B's (release-b-09), in
2 h 9 min (7,769 s) with status 0. All four runs end SIGNOFF PASS. From an
empty build folder,
``make signoff`` at commit 3d64ce7 took 2 h 57 min (10,609 s) on this
machine, within one six-hour window: revision A's flow 1 h 16 min
(route-10), revision B's ECO 35 min (revb-10) beside revision A's sign-off
run of 53 min (signoff-13), revision B's sign-off run 51 min (signoff-14),
and the release runs 13 and 13 min (release-a-06, release-b-06). With
SIGNOFF_RECORD set, each release run waits for its revision's recorded run,
since a release run compares its figures with runs/signoff.csv. The same
make at commit c1825ca took 2 h 52 min (record release-1.0). Run only one
make at a time in a build folder: two makes that check the same stage's
inputs at once can both rewrite its stamp, and the stage then runs again.

Revision A's folder can be given to ``make views-a`` with METAL_DIR, and
revision B's to ``make views-b`` with REVB_DIR. Give either as a path
relative to the checkout. With an absolute path, make takes the views'
sources for the flow's own targets and runs the flow's stage rules in that
folder.

Open items
----------

* route-03's finish stage ran a second time, at commit 459e579, after its
  first netlist was found to hold 114 cell and net names that begin with a
  digit (the ECO rounds' clock trim), which no Verilog reader accepts. The
  finish stage now renames them with the prefix eco\_.
* Only func and shift are constrained and signed off. Capture cycles
  (scan_en low with test_mode high) are not a mode of their own.
* The static drop was measured with the feed points of an assumed chip
  grid (see Supply). Another chip grid needs its own run.
* Revision A's layouts are the third release make's runs, route-18 for the
  base and metal-09 for change CR-1 and the held-word mend. Route-18's tx_clk
  skew at the slow corner is 0.545 ns, against route-11's 0.609 ns.
* Revision B's ECO now routes. Run revb-14, on revision A as metal-04 made
  it, passed every own check of revision B. Revision B's run in the third
  release make is revb-20 (section Revisions).
