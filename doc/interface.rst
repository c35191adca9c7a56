Kerrera-RDP interface
=====================

Kerrera-RDP has three clock domains and four groups of ports. The west port
delivers soft symbols on rx_clk and the east port sends level indices on
tx_clk. The back-channel bus runs from east to west on tx_clk and is only
delayed. The register port on the north edge is an AHB-Lite slave on hclk,
and it is the only place where software sees the block. The three clocks are
asynchronous to each other, as the specification gives in Clocks, resets and
modes.

The line coding itself (level index, trellis code, RS code and cell header)
is given in the specification, sections Line format and Cells, and is not
repeated here.

Ports
-----

Every port is sampled or launched on the rising edge of its clock. Side is
the die edge of the pin. The last column gives the port while its own domain
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 9 7 12 37

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - In reset
   * - rx_clk
     - 1
     - in
     -
     - west
     -
     -
   * - rx_rst_n
     - 1
     - in
     - none
     - west
     -
     - asserted low at any time, taken and released on rx_clk
   * - rx_symbols
     - 32
     - in
     - rx_clk
     - west
     - in 3.3 ns
     - ignored
   * - rx_valid, rx_frame
     - 1, 1
     - in
     - rx_clk
     - west
     - in 3.3 ns
     - ignored
   * - bc_out_data
     - 128
     - out
     - tx_clk
     - west
     - out 4.2 ns
     - not reset, keeps following bc_in_data
   * - bc_out_valid, bc_out_last
     - 1, 1
     - out
     - tx_clk
     - west
     - out 4.2 ns
     - low
   * - tx_clk
     - 1
     - in
     -
     - east
     -
     -
   * - tx_rst_n
     - 1
     - in
     - none
     - east
     -
     - asserted low at any time, released on tx_clk
   * - tx_symbols
     - 16
     - out
     - tx_clk
     - east
     - out 3.3 ns
     - no meaning while tx_valid is low
   * - tx_valid, tx_frame
     - 1, 1
     - out
     - tx_clk
     - east
     - out 3.3 ns
     - low
   * - bc_in_data
     - 128
     - in
     - tx_clk
     - east
     - in 4.2 ns
     - passed on, not reset
   * - bc_in_valid, bc_in_last
     - 1, 1
     - in
     - tx_clk
     - east
     - in 4.2 ns
     - ignored
   * - hclk
     - 1
     - in
     -
     - north
     -
     -
   * - hresetn
     - 1
     - in
     - hclk
     - north
     - in 7.5 ns
     - asserted at any time, released in step with hclk
   * - hsel, htrans, hwrite, hready
     - 1, 2, 1, 1
     - in
     - hclk
     - north
     - in 7.5 ns
     - ignored
   * - haddr, hsize, hwdata
     - 12, 3, 32
     - in
     - hclk
     - north
     - in 7.5 ns
     - ignored
   * - hrdata
     - 32
     - out
     - hclk
     - north
     - out 7.5 ns
     - 0
   * - hreadyout
     - 1
     - out
     - hclk
     - north
     - out 7.5 ns
     - 1 (always 1)
   * - hresp
     - 1
     - out
     - hclk
     - north
     - out 7.5 ns
     - 0 (always OKAY)
   * - irq
     - 1
     - out
     - hclk
     - north
     - out 7.5 ns
     - 0
   * - scan_en, test_mode
     - 1, 1
     - in
     - static in func
     - north
     - 30% of the period in shift
     -
   * - scan_in
     - 8
     - in
     - each chain's clock in shift
     - north
     - 30% of the period in shift
     -
   * - scan_out
     - 8
     - out
     - each chain's clock in shift
     - north
     - 30% of the period in shift
     - tied low in the RTL, driven by the chains after scan insertion

Line format at the ports
------------------------

Receive port
~~~~~~~~~~~~

A cycle of rx_clk carries data only when rx_valid is high. Soft symbol k
(k = 0 to 3) is ``rx_symbols[8k+7:8k]``. Its soft value, the level index, the
two trellis streams and the bit order within a frame are given in the
specification, section Symbols.

The cycles of a frame are numbered in valid cycles from 0 at its strobe, so a
frame ends with its tail in cycles 1360 and 1361. The strobe rules are:

* rx_frame together with rx_valid starts a new frame in that cycle (cycle 0).
* rx_frame without rx_valid is ignored.
* After a reset, valid cycles before the first strobe are ignored.
* A strobe before cycle 1361 of the current frame has been received discards
  the current frame whole. No decoded word of it leaves after the strobe, no
  cell of it reaches a queue, and it is counted in RX_FRAMES_ABORTED. A strobe
  on the valid cycle that would have been cycle 1360 or 1361 is such an early
  strobe.
* A strobe on the first valid cycle after cycle 1361 is the normal case. The
  finished frame still decodes in full.
* Valid cycles after cycle 1361 without a strobe are ignored until the next
  strobe. A frame whose strobe is missing is therefore lost whole and counted
  nowhere.

Gaps are allowed anywhere. Cycles without rx_valid stall the decoders without
loss, and rx_symbols and rx_frame are not looked at in them. A gap after a
frame does not hold that frame back, because its last steps are flushed
without waiting for input.

Transmit port
~~~~~~~~~~~~~

Level index k of an east cycle is ``tx_symbols[4k+3:4k]``, with the same
symbol, stream and bit order as the receive port. tx_frame is high with
tx_valid in cycle 0 of every frame.

After a tx reset, tx_valid stays low until the first frame is built, and then
rises together with tx_frame on the 1,045th rising edge of tx_clk after
tx_rst_n rises. From then on frames follow back to back, so
tx_valid is high in every cycle and tx_frame in every 1,362nd. Cell slots
with nothing queued carry idle cells, whose header bytes are 0x07, 0x00, 0x00
and their CRC-8, followed by 48 zero bytes. The choice among queues at each
slot is given in the specification, section Scheduling.

Cells of one tunnel leave east in the order in which they arrived west.
Verification must take the order between tunnels as free, because the queue
crossings shift cells by a few cycles against each other. Idle cells
received west are never forwarded.

Back-channel bus
~~~~~~~~~~~~~~~~

bc_out_data, bc_out_valid and bc_out_last equal bc_in_data, bc_in_valid and
bc_in_last exactly two tx_clk cycles earlier. No other logic of the block
reads or drives the bus. The data stages have no reset. The valid and last
stages are cleared by the tx reset.

Register port
-------------

The slave follows AHB-Lite with zero wait states. hreadyout is always 1, also
in reset, and hresp is always OKAY, so no transfer is ever stretched or
refused. A transfer is taken when hsel, hready and htrans[1] are high in its
address phase (NONSEQ or SEQ). IDLE and BUSY transfers are ignored.

* Only word writes (hsize = 2) change a register. Narrower writes, and the
  illegal sizes above 2, are ignored.
* A read of any size returns the whole word.
* haddr[1:0] are ignored, so a register is decoded from haddr[11:2].
* An unmapped address reads 0 and ignores writes. So do writes to read-only
  registers.
* Bits that the map does not name read 0 and ignore writes.
* hrdata is defined only in the data phase of a read. It comes straight from a
  flop.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 18 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B52_0101
     - [7:0] metal revision
   * - 0x004
     - CTRL
     - RW
     - 0x0000_013F
     - [5:0] TUNNEL_EN, [8] TX_HOLD
   * - 0x008
     - STATUS
     - RO
     - see below
     - [0] RX_RESET, [1] TX_RESET
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] CW_FAILED, [1] DROP, [2] LINK_RESET
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0], one bit for each IRQ_STATUS bit
   * - 0x100 + 4n
     - rx counter n (n = 0 to 26)
     - RO
     - 0 after an rx reset
     - 32-bit count
   * - 0x200 + 4n
     - tx counter n (n = 0 to 7)
     - RO
     - 0 after a tx reset
     - 32-bit count

ID[7:0] counts metal revisions of the layout. It reads 0x00 in the base
layers and 0x01 with change CR-1 (section Changes), so software can tell the
two apart.

TUNNEL_EN bit t enables tunnel t (0 to 5). A cell of a disabled tunnel is
dropped at the west port and counted in CELLS_DISABLED. Cells already queued
still leave. With TX_HOLD set the east port sends only idle cells and the
queues keep their cells. When TX_HOLD is cleared, every cell queued while it
was set leaves east, in order within its tunnel. A queue that fills while
TX_HOLD is set drops further cells of its tunnel and counts them in
CELLS_DROP_FULL[q].

TX_HOLD is set from reset, so after hresetn, alone or with the link resets,
the east port sends only idle cells until software writes CTRL with TX_HOLD
clear. TUNNEL_EN resets to all ones, so the west port queues the cells of
every tunnel in the meantime.

STATUS shows each link reset pin asserted. The bits are rx_rst_n and tx_rst_n
seen through a two-flop synchronizer in hclk, so they follow a pin by two to
three hclk cycles. They follow the pins rather than the domains because the rx
domain enters reset only on an rx_clk edge, and a reset held while rx_clk is
stopped must still show. In the first two hclk cycles after hresetn
rises both bits read 1 while the synchronizer fills.

Interrupts
~~~~~~~~~~

Each IRQ_STATUS bit is set by hardware and cleared by writing 1 to it.
irq is high exactly when ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is a flop
that changes on the same hclk edge as the two registers.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - CW_FAILED
     - a snapshot of CW_FAILED that holds at least one new event reaches its
       shadow
   * - 1
     - DROP
     - the same for CELLS_RS_FAIL, CELLS_HDR_ERR, CELLS_RESERVED,
       CELLS_DISABLED, CELLS_DROP_FULL[0..5] or CELLS_DROP_FLUSH[0..5]
   * - 2
     - LINK_RESET
     - STATUS.RX_RESET or STATUS.TX_RESET rises from 0 to 1

Bits 0 and 1 follow events, not values. They set within the counter bound
(below) after the event while rx_clk runs. A counter that returns to 0 in an
rx reset, and the shadows refilling after hresetn, set neither bit.
CELLS_IDLE_RX, the CELLS_IN counters, the frame and codeword-corrected
counters and the tx counters never raise an interrupt.

Bit 2 sets two to three hclk cycles after a link reset begins. A link reset
that begins while hresetn is low, or before the first hclk edge after it
rises, shows in STATUS but does not set bit 2.

Control words in the link domains
---------------------------------

The rx domain uses TUNNEL_EN and the tx domain uses TX_HOLD. Each domain
keeps its own copy of CTRL, which the register block sends again and again
through a request and acknowledge loop. A copy only ever holds the reset value
or a value that was written to CTRL, and it changes as a whole word.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Both link copies hold the register value within
   * - write to CTRL
     - 16 hclk cycles after the end of the write's data phase
   * - reset of one link domain
     - 40 cycles of that domain's clock after its reset pin rises
   * - hresetn alone
     - 24 hclk cycles after hresetn rises (the value is then 0x13F)

A link domain in reset, and after its reset until its copy arrives, uses the
reset value 0x13F (every tunnel enabled, TX_HOLD set). These times hold
while the link clock runs.

* After tx_rst_n alone the tx domain holds the east port until the
  register's value arrives, at most 40 tx_clk cycles after tx_rst_n rises.
  It never sends a cell before it knows TX_HOLD. Cell slots decided after
  that time follow the register.
* After rx_rst_n alone the rx domain enables every tunnel until the
  register's value arrives, at most 40 rx_clk cycles after rx_rst_n rises.
* During and after hresetn alone the link domains keep the old value until
  the reset value arrives. Cell slots decided up to 24 hclk cycles after
  hresetn rises may still follow the old TX_HOLD, and every slot decided
  after that carries an idle cell until software clears TX_HOLD.

Counters
--------

The counters count in their own link domain, are 32 bits wide, wrap, have no
clear, and are reset only by their own domain's reset. Each link domain sends
snapshots of its counters to shadow registers in hclk continuously and in
turn, and a read returns the shadow at once.

Receive counters
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 26 54

   * - n
     - Offset
     - Name
     - Counts
   * - 0
     - 0x100
     - RX_FRAMES
     - frames received whole and handed to the RS decoder
   * - 1
     - 0x104
     - RX_FRAMES_ABORTED
     - frames discarded by an early strobe
   * - 2
     - 0x108
     - CW_CORRECTED
     - codewords with 1 to 4 byte errors, all corrected
   * - 3
     - 0x10C
     - CW_FAILED
     - codewords flagged uncorrectable
   * - 4
     - 0x110
     - CELLS_HDR_ERR
     - cells dropped for a wrong header CRC
   * - 5
     - 0x114
     - CELLS_RS_FAIL
     - cells dropped because they touch an uncorrectable codeword
   * - 6
     - 0x118
     - CELLS_RESERVED
     - cells of tunnel 6, dropped
   * - 7
     - 0x11C
     - CELLS_IDLE_RX
     - cells of tunnel 7, discarded
   * - 8
     - 0x120
     - CELLS_DISABLED
     - cells dropped because TUNNEL_EN of their tunnel is 0
   * - 9 to 14
     - 0x124 to 0x138
     - CELLS_IN[0..5]
     - cells accepted into queue q
   * - 15 to 20
     - 0x13C to 0x150
     - CELLS_DROP_FULL[0..5]
     - cells dropped because queue q lacked room for 13 words
   * - 21 to 26
     - 0x154 to 0x168
     - CELLS_DROP_FLUSH[0..5]
     - cells dropped because queue q waited for a flush acknowledge

Queue q is tunnel q: V0, V1, V2, E0, E1 and C. A codeword without errors is
counted in neither codeword counter.

Every cell of a frame handed to the RS decoder is counted exactly once, 26 to
31 rx_clk cycles after its header is decided. While rx_clk runs, RX_FRAMES
counts a frame SURVIVOR_DEPTH/2 + 4 rx_clk cycles after the edge that takes its
cycle 1361, codeword i of it is counted SURVIVOR_DEPTH/2 + 292 + 128i cycles
after that edge, and its cell headers are decided in order from
SURVIVOR_DEPTH/2 + 295 to SURVIVOR_DEPTH/2 + 1,288 cycles after it (16,
304 + 128i, and 307 to 1,300 cycles at the delivered depth of 24). The first rule that applies, in this order, picks the
counter:

#. it touches a codeword flagged uncorrectable (CELLS_RS_FAIL);
#. its header CRC is wrong (CELLS_HDR_ERR);
#. its tunnel is 7 (CELLS_IDLE_RX);
#. its tunnel is 6 (CELLS_RESERVED);
#. TUNNEL_EN of its tunnel is 0 (CELLS_DISABLED);
#. the write side of its queue waits for a flush acknowledge
   (CELLS_DROP_FLUSH[q]);
#. its queue lacks room for 13 words when the header arrives
   (CELLS_DROP_FULL[q]);
#. otherwise it is accepted (CELLS_IN[q]).

Once the receive side has drained, the cell counters (n = 4 to 26) add up to
38 times RX_FRAMES since the last rx reset. A cell counted in CELLS_IN
is not counted again if a flush later empties its queue.

Transmit counters
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 22 54

   * - n
     - Offset
     - Name
     - Counts
   * - 0
     - 0x200
     - TX_FRAMES
     - frames started east (tx_frame)
   * - 1
     - 0x204
     - TX_CELLS_IDLE
     - idle cells sent
   * - 2 to 7
     - 0x208 to 0x21C
     - TX_CELLS[0..5]
     - cells of queue q sent

Every cell slot is counted once, in TX_CELLS_IDLE or in the TX_CELLS counter
of its queue.

Read bound
~~~~~~~~~~

Let E(t) be the number of events of a counter up to the end of the address
phase of a read. The read returns v with ``E(t - 1024) <= v <= E(t)``
(modulo 2^32, t in hclk cycles). The bound holds while the link clock runs,
once its domain has been out of reset for 1,024 hclk cycles, and once hresetn
has been high for 1,024 hclk cycles.

* No read ever waits on a link clock. A read with a link clock stopped returns
  the last snapshot that arrived.
* While a link domain is in reset, its counters read the last snapshots taken
  before the reset. The cleared values arrive within the bound after the reset
  ends.
* After hresetn alone the shadows read 0 and refill within the bound. The
  counters themselves keep counting through it. A snapshot that was crossing
  when hresetn began is not taken after it, so with a link clock stopped that
  domain's counters read 0 after hresetn until the clock runs again.

Resets
------

A reset never crosses into another domain as a reset. tx_rst_n is asserted
asynchronously and released through a two-stage synchronizer on tx_clk.
rx_rst_n is asserted and released through a two-stage synchronizer on rx_clk,
so the rx domain enters reset on the second rx_clk edge after the pin falls,
and not at all while rx_clk is stopped. hresetn is taken directly by the
slave.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - rx_rst_n
     - The frame in progress is dropped. The decoders, deinterleaver, RS
       decoder and demultiplexer are cleared, and the rx counters read 0 once
       refreshed. The rx copy of CTRL returns to 0x13F, of which the rx
       domain uses only TUNNEL_EN. Each queue's read side finishes the cell
       it is sending, then the queue is emptied through the flush handshake.
       The tx side goes on with idle cells and its counters keep counting.
   * - tx_rst_n
     - tx_valid, tx_frame, bc_out_valid and bc_out_last are held low, the
       transmit pipeline is cleared and the tx counters are reset. Each
       queue's write side finishes or drops the cell it is writing, empties
       the queue, and drops and counts cells in CELLS_DROP_FLUSH[q] until the
       read side has acknowledged after the reset. No cell queued before the
       reset leaves east. The tx copy of CTRL returns to 0x13F, so the east
       port sends only idle cells until the register's value arrives.
   * - hresetn
     - CTRL, IRQ_STATUS and IRQ_ENABLE return to their reset values and the
       shadows to 0. The link domains keep counting and take the CTRL reset
       value within the time given above. From then on the west port still
       queues cells of every tunnel, and the east port sends only idle cells
       until software clears TX_HOLD.

No port takes a transfer while the logic behind it is in reset. The first
transfer after a reset is taken as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - First rising edge that takes a transfer
   * - rx_symbols, rx_valid, rx_frame
     - the third edge of rx_clk after rx_rst_n rises, and a frame then starts
       at its strobe
   * - bc_in_data, bc_in_valid, bc_in_last
     - the third edge of tx_clk after tx_rst_n rises (bc_in_data is passed on
       in reset too, with bc_out_valid low)
   * - tx_symbols, tx_valid, tx_frame
     - outputs, valid from the first frame after the release
   * - AHB-Lite inputs
     - the first edge of hclk after hresetn rises, so a transfer whose address
       phase is in the first cycle after release is taken

In test_mode the two link synchronizers pass their pins straight through, and
the first edge after the pin rises takes a transfer.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An IRQ_STATUS bit is set and cleared by a W1C write in one cycle
     - The bit stays set.
   * - A write and a read of one register in consecutive transfers
     - The read returns the written value.
   * - A read of IRQ_STATUS whose address phase ends in the cycle of a set
     - The read already shows the bit.
   * - A counter event in the link cycle in which its counter's snapshot is
       taken
     - The snapshot holds the value before the event. The event, and its
       interrupt, go with the next snapshot of that counter, within the
       bound.
   * - A counter read in the cycle in which its shadow is updated
     - The read returns the shadow before the update. Both values meet the
       bound.
   * - A link reset and a counter event in one cycle
     - The reset wins and the event is not counted. An event whose snapshot
       has not reached hclk when an rx reset begins may set no interrupt.
   * - CTRL written while cell headers are checked or cell slots decided
     - Each cell uses one whole CTRL value, old or new. Every header checked
       or slot decided after the time in Control words in the link domains
       uses the new value. Before that the order is free.
   * - Two or more queues hold a complete cell at one cell slot
     - The priority of the specification's Scheduling section decides. The
       order between tunnels east stays free for verification.
   * - A queue fills while a cell is being written into it
     - Room for all 13 words is tested once, when the header arrives. An
       accepted cell is always written whole. A refused cell stays dropped
       even if room appears before its last word.
   * - A cell arrives while its queue waits for a flush acknowledge and is
       also full
     - The flush rule comes first, so it counts in CELLS_DROP_FLUSH[q].
   * - An rx reset while a queue's read side is in the middle of a cell
     - The read side finishes that cell, which leaves east whole. The other
       cells of the queue are lost, and no cell ever leaves half written.
   * - A tx reset while a queue's write side is in the middle of a cell
     - That cell and every cell queued before it are lost. Cells whose
       header arrives before the flush acknowledge are counted in
       CELLS_DROP_FLUSH[q].
   * - An early strobe while steps of the frame are still in the survivors
       or being flushed
     - The whole frame is discarded and none of its words leaves after the
       strobe.
   * - A reset of either side while a control word or a snapshot crosses
     - No copy or shadow ever holds a mixed word. The link copy takes the
       reset value or keeps the old one, and a shadow keeps the last complete
       snapshot, until the next transfer arrives.

Modes and scan
--------------

In func mode scan_en and test_mode are low. In shift mode both are high and
all three clocks run at 40 ns. The RTL declares scan_in and ties scan_out low,
and the flow stitches eight chains, each on one clock only. The clock gates
take scan_en on their test input, and every SRAM's memory enables are held
low while scan_en is high, so a shift never writes or reads an SRAM.

Changes
-------

CR-1. TX_HOLD set from reset, and the metal revision in ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block that has just been reset must never forward cells east before
software has configured it. Before CR-1, CTRL and both link copies reset to
0x3F, so the east port forwarded cells from reset, and after tx_rst_n alone
the tx domain could send cells before it had the register's value.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register or copy
     - Release 1.1
     - CR-1
   * - CTRL, reset value
     - 0x0000_003F
     - 0x0000_013F
   * - rx and tx copies of CTRL, reset value
     - 0x3F
     - 0x13F
   * - ID
     - 0x4B52_0100
     - 0x4B52_0101

* After hresetn, alone or with the link resets, the east port sends only
  idle cells and the queues keep their cells until software clears TX_HOLD
  by a CTRL write.
* After tx_rst_n alone the tx domain holds until the register's value
  arrives, at most 40 tx_clk cycles after tx_rst_n rises.
* The rx domain still uses only TUNNEL_EN of its copy, which resets to all
  ones as before.
* The times in Control words in the link domains are unchanged.

Release 1.1 (commit 3d64ce7) and the base layers of its layout have the
earlier values. The layout is to take CR-1 as a metal-only ECO on spare
cells, and ID[7:0] tells the two apart.
