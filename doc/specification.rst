Kerrera-RDP specification
=========================

Kerrera-RDP is the link repeater datapath between the two HDBaseT-Automotive
ports of the video tunneling chip. It decodes the trellis-coded PAM-16 stream
from the west port, corrects it with RS(255,247), sorts the tunnel cells into
six queues that cross to the transmit clock, and encodes them again onto the
east port. A 130-bit back-channel bus crosses the block from east to west in
two register stages. The block is built flat on IHP SG13G2 with the kit's
standard cells and eleven of its two-port SRAMs.

The ports, registers, counters and reset behaviour are given in the interface
document. This note holds the line format, the units, the memories, the clocks
and the floorplan, with the sizes and margins derived from them.

Line format
-----------

Symbols
~~~~~~~

Every rx_clk cycle with rx_valid carries four soft symbols on rx_symbols, and
every tx_clk cycle with tx_valid carries four level indices on tx_symbols.
Symbols 0 and 2 belong to trellis stream A and symbols 1 and 3 to stream B, so
each stream advances two trellis steps per cycle. Symbols 0 and 1 carry the
earlier step of streams A and B.

A PAM-16 level index L (0 to 15) carries three bits: the coded input bit x,
the parity bit z0 and two uncoded bits u1 u0, with ``u = 2u1 + u0`` and
``L = 4u + 2x + z0``. The
subset of a level is ``L mod 4``. A soft symbol is an unsigned 8-bit value,
and the ideal soft value of level L is ``16L + 8``.

Within a frame, cycle c and symbol k carry the data bits ``b[12c+3k] = x``,
``b[12c+3k+1] = u0`` and ``b[12c+3k+2] = u1``. Frame byte m is
``b[8m]`` to ``b[8m+7]``, least significant bit first.

Trellis code
~~~~~~~~~~~~

Each stream uses the 8-state rate-1/2 systematic feedback code with parity
checks h0 = 13 and h1 = 04 (octal). The encoder is written in controller form.
Its state holds the last three register inputs (a1, a2, a3), a1 the newest,
and one step with input x computes:

* the feedback ``f = a1 xor a3`` and the register input ``a = x xor f``;
* the outputs ``z1 = x`` and ``z0 = a2``;
* the next state (a, a1, a2).

Both streams start every frame in state 0. The encoder is recursive, so a zero
input does not clear it. The tail therefore uses the feedback bit as input for
three steps, which shifts zeros into the register, and a zero for the fourth.
Three steps clear every state. Tail symbols carry zero uncoded bits.

Frames
~~~~~~

A frame is 1,362 valid cycles. The first 1,360 carry 16,320 bits, which are
2,040 bytes or eight RS(255,247) codewords. The last 2 cycles are the tail
(4 steps per stream). rx_frame is asserted with rx_valid on the first cycle of
a frame, and tx_frame with tx_valid.

The RS code is over GF(256) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 and the generator roots alpha^0 to alpha^7. Codeword
byte c_0 is sent first and is the coefficient of x^254. Bytes c_0 to c_246
are data and c_247 to c_254 parity. The frame is byte-interleaved to depth 8,
so frame byte ``8j + i`` is byte c_j of codeword i.

The 1,976 payload bytes of a frame are taken codeword by codeword: codeword 0
bytes c_0 to c_246, then codeword 1, and so on. They hold exactly 38 cells of
52 bytes, so a cell never spans two frames, although most cells span two
codewords.

Cells
~~~~~

A cell is a 4-byte header and 48 payload bytes. Header byte 0 holds the tunnel
number in bits 2 to 0. Bits 7 to 3 of byte 0 and bytes 1 and 2 are carried
unchanged. Byte 3 is a CRC-8 over bytes 0 to 2, most significant bit first
and not reflected, with the polynomial x^8 + x^2 + x + 1, initial value zero
and no final inversion (0xF4 over the ASCII string 123456789).

.. list-table::
   :header-rows: 1

   * - Tunnel
     - Traffic
     - Queue
   * - 0, 1, 2
     - video
     - V0, V1, V2
   * - 3, 4
     - Ethernet
     - E0, E1
   * - 5
     - control
     - C
   * - 6
     - reserved, dropped
     -
   * - 7
     - idle, discarded
     -

Clock tolerance and idle cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both link clocks are 120 MHz within 200 ppm, so the two ends of a link may
differ by 400 ppm. The traffic source keeps at least one idle cell in every
2,500, which covers that difference on every hop. A repeater sends an idle
cell only when no complete cell is queued. It does not add idle cells of its
own, because a forced idle cell in 2,500 would leave its output 400 ppm short
of a full input link and it would drop a cell every 0.75 ms once a queue had
filled. The reference model shows both cases (the rate study in ``make
model``).

Decoding
--------

Word lengths
~~~~~~~~~~~~

The word lengths follow "Evaluation of Word Length Effects on Multistandard
Soft Decision Viterbi Decoding", sections 5.5, 5.6 and 7.3, which keep eight
integer bits and one fraction bit and saturate rather than wrap.

* Soft input: the 8-bit symbol as received.
* Branch metric: for each subset the nearest level is found (ties go to the
  lower level) and the distance d to it is squared. The metric is
  ``min(511, floor(d*d/4))``, which is d*d/8 in the 8.1 format, saturating at
  255.5.
* Radix-4 pair sums of two branch metrics: 10 bits.
* Path metrics: 13 bits, modulo 8192. States differ by at most 3 x 511 LSB and
  two compared candidates by at most 2,555 LSB, so 12 bits of spread plus a
  sign bit are needed. No normalization step is required.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Each cycle a decoder takes two trellis steps. Each of the eight next states
has four predecessors over the two steps, and the path metric register, four
13-bit additions, a four-way modulo comparison and the select form one loop
that no pipelining can cut. The comparison ``less(a, b)`` is true when
``(a - b) mod 8192 >= 4096``. The winner is chosen by a fixed tree, so the
decision is exact and repeatable. State (a1, a2, a3) has the number
4a1 + 2a2 + a3, and a state's four predecessors are numbered 0 to 3 in
ascending order of their numbers.

* the better of predecessors 0 and 1 (ties to 0);
* the better of predecessors 2 and 3 (ties to 2);
* the better of those two (ties to the first).

Before the first step of a frame the metric of state 0 is 0 and every other
state's metric is 1,536.

Survivors
~~~~~~~~~

The survivors are kept by register exchange for SURVIVOR_DEPTH steps. Paths
merge within five to eight constraint lengths, which is 20 to 32 steps for
this code (K = 4), as section 6.4 of the same document discusses. We plan 32
steps and allow 24 to 48 in even steps, since two steps move per cycle. The
depth was fixed at the first synthesis to bring the block nearest its planned
size of about 33,000 cells. The whole block came to 53,383 cells at 32 steps
and 51,714 at 24 (runs flow-05-fence-bm and flow-06-depth24), so the depth is
24, about five constraint lengths. Every even depth from 24 to 48 decodes the
testbench's noise case without error in the model.

Each cycle decodes the two steps that drop out of state 0's path when it is cut
to SURVIVOR_DEPTH steps after the cycle's update, steps n - SURVIVOR_DEPTH - 1
and n - SURVIVOR_DEPTH when step n is the newest. At the end of a frame the
trellis is in state 0, and the last SURVIVOR_DEPTH steps are flushed from
state 0's survivor two per cycle without waiting for rx_valid, so a gap in the
input never holds a decoded frame back.

Frame strobe
~~~~~~~~~~~~

Every rx_frame with rx_valid starts a new frame. A frame that has not reached
the end of its tail is discarded whole, including its steps still in the
survivors, and counted as aborted. Valid cycles after the tail are ignored
until the next strobe. After a disturbance of the line the damaged frame is
lost and the next complete frame decodes.

Units and pipeline
------------------

Data flows west to east. The branch metrics, decoders and deinterleaver
writes advance only in cycles with rx_valid. Every unit after the
deinterleaver runs freely.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - SRAMs
   * - kr_branch_metric
     - rx_clk
     - input registers, frame tracking, slicing, squared-distance metrics,
       radix-4 pair sums for both streams
     -
   * - kr_viterbi (two)
     - rx_clk
     - add-compare-select on 8 states in one cycle, register-exchange
       survivors, uncoded bits, frame-end flush
     -
   * - kr_deinterleaver
     - rx_clk
     - packs 12 bits per cycle into 32-bit words, ping-pong banks, reads
       one codeword at a time, 2 bytes per cycle over both ports
     - u_dint_bank0, u_dint_bank1 (512x32)
   * - kr_rs_decoder
     - rx_clk
     - 2-parallel syndromes, key equation, 2-parallel Chien search and error
       values for the whole codeword before its first byte leaves the delay
       buffer
     - u_rs_delay (512x16)
   * - kr_tunnel_demux
     - rx_clk
     - header check, routing by tunnel, drops and counters
     -
   * - kr_cell_queue (six)
     - rx_clk write, tx_clk read
     - asynchronous FIFO of whole cells, Gray pointers that move one word
       per cycle, flush handshake
     - u_queue_v0 to u_queue_e1 (512x32), u_queue_c (256x32)
   * - kr_scheduler
     - tx_clk
     - fills the 38 cell slots of each frame
     -
   * - kr_rs_encoder
     - tx_clk
     - 2-parallel systematic encoder
     -
   * - kr_interleaver
     - tx_clk
     - ping-pong banks, written 2 bytes per cycle in interleaved order, read
       one word per 8/3 cycles
     - u_ilv_bank0, u_ilv_bank1 (512x32)
   * - kr_trellis_encoder, kr_mapper
     - tx_clk
     - two streams of two steps per cycle, tail, level indices
     -
   * - kr_ahb_regs
     - hclk
     - AHB-Lite slave, control and status, counters and their snapshots
     -
   * - kr_backchannel_pipe
     - tx_clk
     - two register stages of the 130-bit bus
     -

Throughput
~~~~~~~~~~

The receive side takes 12 bits in every rx_clk cycle, 1.44 Gb/s at 120 MHz.
The RS decoder reads a bank at 2 bytes per cycle. A codeword takes 128 cycles
(255 bytes and one leading zero byte, which adds nothing to a syndrome), so a
frame takes 1,024 of its 1,362 cycles and 338 are spare. The transmit side
builds frame k+1 in one interleaver bank in 1,024 cycles while frame k is sent
from the other in 1,362.

Scheduling
~~~~~~~~~~

At each of a frame's 38 cell slots the scheduler sends, in order of
preference:

#. a complete cell of the control queue;
#. a complete video cell, round robin over V0, V1 and V2 starting after the
   queue served last;
#. a complete Ethernet cell, round robin over E0 and E1;
#. an idle cell (tunnel 7, zero payload).

The scheduler decides a frame's slots in order, slot 0 up to 1,740 tx_clk
cycles and slots 1 to 37 up to 1,370 cycles before the frame starts east, and
every slot at least 55 cycles before it.

A queue can lose its cell between the choice and the first read, when the
flush after an rx reset begins. The first read then goes to the choice made
again in that cycle, so every slot issues 13 reads and the slot timing never
depends on what the queues hold. The transmit framing therefore follows the tx
reset alone, and the queue state that has no reset reaches only the contents
of cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
   * - u_dint_bank0, u_dint_bank1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - write or read, rx_clk
     - read, rx_clk
   * - u_rs_delay
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - write, rx_clk
     - read, rx_clk
   * - u_queue_v0, u_queue_v1, u_queue_v2, u_queue_e0, u_queue_e1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - write, rx_clk
     - read, tx_clk
   * - u_queue_c
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write, rx_clk
     - read, tx_clk
   * - u_ilv_bank0, u_ilv_bank1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - write, tx_clk
     - write or read, tx_clk

No two ports touch one address in one cycle. A_DLY and B_DLY are tied high
and the BIST pins are tied off. Both memory enables are held low while
scan_en is high.

Queues
~~~~~~

A cell is 13 words, and a queue accepts a cell only when all 13 words fit. A
512-word queue therefore holds 39 cells (507 words) and the 256-word control
queue 19 cells (247 words). The write side commits a cell when its last word
is written. Its published Gray pointer then steps one word per cycle up to the
committed value, so a synchronizer never sees more than one bit change. The
writer needs 26 cycles per cell at 2 bytes per cycle, so the 13 steps keep up.
The read pointer moves the same way, and the reader starts a cell only when
all 13 words are visible.

Read timing
~~~~~~~~~~~

The kit gives 6.62 to 6.67 ns from clock to DOUT at the slow corner at
realistic clock slew and load, about 7.0 ns with the 5% derate, against an
8.33 ns period. Every DOUT therefore goes straight into a flop placed at the
pin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - rx_clk
     - 8.331 ns
     - west port, recovered
     - receive pipeline, queue write sides
   * - tx_clk
     - 8.331 ns
     - local reference
     - queue read sides, transmit pipeline, back-channel bus
   * - hclk
     - 16.666 ns
     - fabric
     - AHB-Lite registers

The three clocks are asynchronous to each other. The rx_clk is recovered from
a transmitter with the same 200 ppm tolerance as ours, so both link clocks are
constrained at their fastest, 8.331 ns (120 MHz + 200 ppm). Each enters at
its pin, and the block's own tree balances it to our registers and SRAM clock
pins within 0.6 ns.

Each domain has its own active-low reset. The tx reset is asserted
asynchronously and released through a two-stage synchronizer. The rx reset is
asserted and released through a two-stage synchronizer, so the rx domain
enters reset on an rx_clk edge. An asynchronous assertion could change a queue
SRAM's write address bits at different times while its write enable is still
high, and corrupt a word that the read side is sending, and recovery and
removal checks would not see it. With synchronous assertion every path from
the reset to the SRAM write pins is timed as data, and a stopped rx_clk makes
no write at all. The flops that drive a queue SRAM's write pins also have no
asynchronous reset.

The AHB-Lite slave takes hresetn directly, because the bus releases it
synchronously to hclk and a master may start a transfer in the first cycle
after release. A reset never crosses into another domain as a reset. The
crossings are the queue pointers, the queue flush handshakes, the control
words from hclk, the counter snapshots to hclk and the reset pins for the
status register, each through two-flop synchronizers.

The modes are func (scan_en and test_mode low) and shift (both high, all three
clocks at 40 ns). There is full scan with eight chains, each on one clock only
and stitched by placement location. Clock gates take scan_en on their test
input. In test_mode each reset synchronizer passes its pin straight through.

Control word crossing
~~~~~~~~~~~~~~~~~~~~~

CTRL reaches each link domain through kr_regs_send in hclk and kr_regs_take
in the link clock. The sender lowers req_n together with a newly held word,
raises it again when it sees the acknowledge, and keeps it high for
GUARD = 4 hclk cycles before it lowers it with the next word. Each side sees
the other's level through a two-stage synchronizer (kr_sync2), and the
receiver takes the word in the cycle after it sees req_n low. The held word
has no reset, and its clock gate opens only to load a new word, so the word
stays whole through a reset of either side, also when the receiver takes it
then. The counter snapshots cross the same way. A link domain
in reset holds its acknowledge high and uses the reset value of CTRL
(0x13F, change CR-1).

The interface document allows 40 tx_clk cycles from the rise of tx_rst_n
until the tx copy holds the register's value. The worst case is a short
pulse on tx_rst_n, because the sender must first see the acknowledge that
the reset raised and then wait out its guard time. With t one tx_clk period
and h one hclk period (about 2t), counted from the rise of tx_rst_n:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Latest
   * - the sender sees the raised acknowledge after its synchronizer and
       raises req_n on the next hclk edge
     - 3h
   * - the receiver, out of reset from the third tx_clk edge, sees req_n
       high and lowers the acknowledge on the next edge
     - 3h + 3t
   * - the sender sees the acknowledge low and lowers req_n with the word,
       no earlier than GUARD cycles after it raised req_n
     - max(6h + 3t, 8h) = 8h
   * - the receiver sees req_n low and takes the word
     - 8h + 3t, about 19t

After a reset of three hclk cycles or more, req_n is already high and the
guard time has passed, so the acknowledge falls on the fifth tx_clk edge and
the word arrives within 8t + 3h, about 14t. The 40 cycles therefore leave a
margin of 21 cycles. The same steps bound the rx domain after rx_rst_n,
which enters reset two rx_clk edges after its pin falls. Until the word
arrives the tx domain sends only idle cells, since TX_HOLD is set in the
reset value.

Queue flush
~~~~~~~~~~~

A queue's pointers, its flush level and its acknowledge have no reset, so a
reset never publishes a cleared pointer. The protocol was model-checked in
Murphi (``make murphi``) before the RTL was written:

* An rx reset raises the write side's flush request. The read side finishes
  the cell it is reading and raises its flush level between cells.
* While the write side sees the flush level, it clears its pointers, drops any
  open cell and acknowledges.
* The read side clears its pointers when it sees the acknowledge, no request
  and a zero write pointer, then lowers the flush level and waits for the
  acknowledge to fall.
* Each side starts again only when it sees the other side's pointer at zero,
  and the read side starts no cell while a flush is pending.
* A tx reset restarts the read side, which flushes the queue in the same way.
  Until the flush completes, the write side drops and counts every cell.

The model runs an 8-word ring with 3-word cells and independent resets of
either side at any point, and takes every bit that changed through a
synchronizer as old or new on its own. It leaves out the SRAM, the read-data
pipeline and the demultiplexer. It fails, as it must, when a pointer is reset
or published in one jump, or when a handshake level has a reset.

In a four-state simulation from power-up the flush level and the acknowledge
stay unknown, because each follows the other and neither has a reset, and so
do the queue's pointers and availability flag. In silicon each starts at 0 or
1, and the model shows that every start leads to a complete flush. Only cell
contents and the tx cell counters depend on them (see Scheduling), so
tx_valid and tx_frame stay known in that simulation.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - setup uncertainty
     - 0.25 ns on rx_clk and tx_clk, 0.5 ns on hclk
   * - hold uncertainty
     - 0.04 ns (revision B: 0.06 ns)
   * - on-chip variation
     - 5% early and late, cells and nets
   * - maximum transition
     - 1.5 ns (revision B: 1.0 ns)
   * - symbols in (west), symbols out (east)
     - 3.3 ns
   * - back-channel in (east), out (west)
     - 4.2 ns
   * - AHB-Lite in and out
     - 7.5 ns
   * - skew within each domain
     - 0.6 ns

Port budgets count from the mean clock arrival at our registers. Inputs are
driven by sg13g2_buf_4 and outputs see 25 fF.

The add-compare-select loop has 8.331 - 0.25 = 8.08 ns at the slow corner. A
gate-level estimate from the slow Liberty gives about 6.6 ns for one 13-bit
addition, the modulo comparisons and the select. If the loop misses after
placement, the first remedy is a narrower branch metric (section 7.3 of the
reference shows little loss at 7.1), which narrows the path metrics too.

The back-channel stages sit about 970 um from each edge. Each port segment has
8.331 - 4.2 - 0.25 = 3.9 ns, of which about 3.6 ns is left for wire after the
flop and buffers.

Floorplan
---------

The die is a 2:1 rectangle sized so that standard cells (after routing,
without fill) and macros fill 52% of the core, with a margin of 10.08 um east
and west and 11.34 um north and south between the die and the core. The
macros take 1.54 mm2 (nine 512x32 at 685.49 x 219.77 um, one 512x16 at
402.61 x 219.77 um and one 256x32 at 702.83 x 136.97 um).

The first estimate planned about 33,000 cells and 0.60 to 0.85 mm2 of
standard cells, which gave a core of 2,869 x 1,435 um to 3,032 x 1,516 um.
The design came out larger at RTL freeze, and the planned size is corrected
to the freeze figures below. The function was neither cut nor padded to meet
the first estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - Run
   * - Cells after synthesis, at freeze
     - 52,525
     - signoff-03
   * - Cells after synthesis, with the netlist order made reproducible
       (same RTL, 7,732 flops, 128 clock gates, 11 SRAMs)
     - 53,347
     - route-06, route-07
   * - Standard-cell area after routing, without fill
     - 1,140,868 um2
     - signoff-02
   * - Die
     - 3,250.80 x 1,625.40 um (5.284 mm2)
     - route-03
   * - Core
     - 3,230.40 x 1,602.72 um, at (10.08, 11.34)
     - route-03
   * - South strip
     - y = 11.34 to 231.11 um
     - route-03
   * - Middle strip
     - y = 924.42 to 1,144.19 um, gap x = 1,385.81 to 1,864.32 um
     - route-03
   * - North strip
     - y = 1,393.98 to 1,614.06 um
     - route-03
   * - rx channel height
     - 693.31 um
     - route-03
   * - tx channel height
     - 249.79 um
     - route-03

The SRAMs' pins all lie on one long edge on Metal2, and the SRAMs block
Metal1 to Metal4. Every SRAM is placed R0 or MX with its pin edge facing the
logic that uses it, signals cross a macro only on Metal5, and north-south
wiring passes through the gaps between macros.

.. code-block:: text

    north edge: AHB-Lite, irq and scan pins above the window
   +--------------------------------------------------------------------+
   | [E1 R0]        (window: AHB regs)        [ILV0 R0]  [ILV1 R0]      |
   | tx channel: bc stage 2 <---- bc stage 1   RS enc  ILV  TCM  map    |
   | [V0 R0]  [V1 R0]     gap     [V2 R0]  [E0 R0]                      |
   | rx channel: BM + Viterbi -> deint -> RS dec -> demux -> queue ctrl |
   | [DINT0 MX] [DINT1 MX] [RSDLY MX] [C MX]                            |
   +--------------------------------------------------------------------+

* The three strips take 659 um of the core's height (three rows of 219.77 um
  macros). The rest is shared by the rx and tx channels: the tx channel is
  held at 250 um and the rx channel takes the remainder (693 um as built).
* The middle strip needs 4 x 685.49 + 100 = 2,842 um of width, which the
  core as built exceeds, so the gap in the middle strip is 479 um wide.
* The register block sits under the north window, except its rx-domain part
  (the rx counters and control word), which is placed in the rx channel with
  the rx clock tree. Its crossings to hclk take the wire through the gap.
* The decoders sit in a placement region at the west end of the rx channel,
  next to the input pins and the deinterleaver banks.
* The tx channel holds the hclk and tx parts of the register block under the
  north window, the transmit path at the east end, and the back-channel stages at about one and
  two thirds of the width.

The grid has Metal1 rails, Metal5 straps running east to west, which also
cross the SRAMs and join their Metal4 supply pins, and TopMetal1 straps
running north to south, which are the block's supply pins. TopMetal2 belongs
to the chip, which feeds the block where its straps cross ours. Signals use
Metal1 to Metal5.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAM inputs need about 1.0 ns of hold at the slow corner and 0.4 ns at
the fast corner on about 770 driven pins. We clock each SRAM earlier than the
flops that launch into it, within the 0.6 ns skew budget, and let hold repair
add delay cells for what remains. An earlier SRAM clock also gives its read
path the same time back, and the write pins have about 5 ns of setup to
spare. Revision A leaves hold margin at these pins so that revision B, with
0.06 ns of hold uncertainty, adds few cells there.

Revision B
----------

Revision B is made by an ECO script on the routed revision A database, with
0.06 ns of hold uncertainty and a 1.0 ns maximum transition. It freezes the
clock tree, macros, pins and flops, adds or resizes at most 1,500 instances,
and moves no other cell by more than 10 um, so revision A leaves free sites
beside its cells. It keeps setup met, is proved equivalent to the unchanged
RTL, and has its own sign-off configuration, kerrera_rdp_eco. Hold buffers
stay under 8% of the cell area in both revisions.

Changes
-------

CR-1. TX_HOLD set from reset, and the metal revision in ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A freshly reset block must never forward cells east before software has
configured it, and software must be able to tell the changed layout from
the base.

* CTRL resets to 0x0000_013F (was 0x0000_003F), so TX_HOLD is set from
  reset. The rx and tx copies of the control word reset to 0x13F as well.
  After hresetn, alone or with the link resets, the east port sends only
  idle cells and the queues keep their cells until a CTRL write clears
  TX_HOLD. After tx_rst_n alone the tx domain holds until the register's
  value arrives through the crossing, within the 40 tx_clk cycles derived
  in Control word crossing. The rx domain uses only TUNNEL_EN, as before.
* ID reads 0x4B52_0101 (was 0x4B52_0100). Its low byte counts metal
  revisions.

Both values are parameters of kerrera_rdp, CTRL_RESET (32'h0000_013F) and
ID_VALUE (32'h4B52_0101), passed to kr_ahb_regs. Release 1.1 (commit
3d64ce7) has the earlier values, and so do the base layers of its layout,
which is to take CR-1 as a metal-only ECO on spare cells. The interface
document, section Changes, gives the registers and resets that change.
