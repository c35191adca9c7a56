Design review
=============

The table holds every fault found in the design review of the architecture
(R1 to R17) and in a second review of the plan (S1 to S4), with the fix that
the design now has and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 24 22 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Cell 15 of u_queue_v0 commits and the published write pointer jumps
       from 195 to 208. The Gray codes differ in three bits, and a sample
       taken during the change can decode to 223, so the reader starts a
       cell that was never written.
     - serious
     - Each published Gray pointer steps one word per cycle up to the
       committed value, which takes 13 cycles against the 26 needed to write
       a cell. The read pointer moves the same way.
     - Assertions write_gray_step and read_gray_step in
       rtl/kr_cell_queue.sv. tests/unit/cell_queue (clocks 200 ppm apart,
       pointer 195 to 208 under a fast reader). Murphi model
       model/queue_flush.m with JUMP_PUBLISH as the fault.
     - Murphi model passes, and fails with the fault put back.
       tests/unit/cell_queue passes.
   * - R2
     - Codeword 0 carries five byte errors. With the Chien search and error
       values in line with the delay-buffer output, the failure is known only
       after byte 254, when cells 0 to 3 have already gone east with fresh
       parity.
     - serious
     - The RS decoder locates the errors of a whole codeword before its first
       byte leaves the delay buffer, and rsd_fail goes with that first byte.
     - Bench run rs_errors (codewords with 1, 4, 5 and 8 errors).
       tests/unit/rs_decoder. Model self-check 'R2 codeword 0 with 5 errors
       drops cells 0..4' and the other R2 checks.
     - Model self-check, tests/unit/rs_decoder and bench run rs_errors
       pass. The unit bench measures a delay-buffer depth of 280 words.
   * - R3
     - With 9-bit modulo path metrics, a noise-free path and a competitor at
       the saturated 255.5 differ by 511 LSB, which wraps to -1, so the worse
       path survives. With 9-bit saturating metrics every state reaches 255.5
       early in the 2,724-step frame.
     - serious
     - 8-bit soft input, 8.1 branch metrics and 13-bit modulo path metrics
       sized from the spread bound. The loop estimate at 13 bits is about
       6.6 ns of the 8.08 ns available.
     - Model self-check 'R3 13-bit decisions equal exact integers under
       saturation' and three more R3 checks. tests/unit/viterbi (noise that
       saturates the branch metrics, against a reference decoder). Line 'acs
       loop slow' of the repair-stage timing summary.
     - Model self-check and tests/unit/viterbi pass. Placed in
       flow-06-depth24, before the clock tree, the loop has no failing
       endpoint, and rx_clk misses setup by 0.01 ns at two path metric
       flops on paths that start outside the loop. Routed slack not run
       yet.
   * - R4
     - The scheduler has read word 6 of a cell when rx_rst_n falls, and a
       tx-side copy of the reset clears the read side at once. Words 7 to 12
       never come, and the cell leaves east with a good header and fresh
       parity.
     - serious
     - No reset crosses a domain. Each queue has a flush request and
       acknowledge acted on only at cell boundaries, and the write side takes
       no cell until the read side has acknowledged.
     - Bench runs rx_reset and tx_reset (every cell east must match an
       expected cell whole). tests/unit/cell_queue (each side reset in
       mid-cell). Murphi model model/queue_flush.m. Sign-off check crossings.
     - Murphi model, tests/unit/cell_queue and bench runs rx_reset and
       tx_reset pass. Crossings not run yet. It needs the final netlist.
   * - R5
     - Software disables tunnel 3, then hresetn pulses alone. CTRL reads back
       its default while the link side keeps the old word, because the toggle
       handshake is back at the value the link side already holds.
     - serious
     - The register block sends the control word again and again through a
       request and acknowledge loop. After a reset of either side the link
       copies follow the register within the bounds of the interface
       document.
     - Bench runs h_reset, rx_reset and tx_reset (a disabled tunnel or
       TX_HOLD set across each reset). tests/unit/ahb_regs.
     - tests/unit/ahb_regs and bench runs h_reset, rx_reset and tx_reset
       pass.
   * - R6
     - rx_rst_n is held while the west port retrains and rx_clk stops. A
       counter read waits for a snapshot acknowledge that never comes, and
       hreadyout stays low.
     - serious
     - The link domains push counter snapshots continuously and a read
       returns the hclk shadow at once, so hreadyout is always 1. STATUS
       shows the reset of each link domain.
     - Bench run ahb (every counter read with rx_clk stopped and rx in reset,
       hreadyout checked in every cycle). tests/unit/ahb_regs.
     - tests/unit/ahb_regs and bench run ahb pass.
   * - R7
     - The master writes CTRL in the first cycle after hresetn rises, while a
       reset synchronizer still holds the slave. The data phase ends OKAY and
       the write is lost.
     - serious
     - The slave takes hresetn directly. Its release is timed by recovery and
       removal against the 7.5 ns port budget.
     - Bench runs ahb and h_reset (a write and a read in the first cycle
       after hresetn). tests/unit/ahb_regs. Sign-off check slack for recovery
       and removal.
     - tests/unit/ahb_regs and bench runs ahb and h_reset pass. Slack not
       run yet. It needs the routed design.
   * - R8
     - The five floorplan rows need 1,459 um of height and the middle strip
       2,842 um of width. A 2:1 core at 52% is that large only with at least
       0.674 mm2 of standard cells, and at 0.6 mm2 it is 2,869 by 1,434 um.
     - serious
     - The channel heights follow from the outline, 0.674 mm2 is stated as
       the break-even area, and the slots are confirmed at the first
       placement.
     - Floorplan check script flow/checks/floorplan_check.py (utilization,
       outline, strips, middle gap, keep-outs) and the first placement.
     - The check script passed every item on the repaired placement of
       flow-06-depth24, with 0.500 of the core used against the planned 0.52
       and the three strips in their planned order.
   * - R9
     - The rate adaptation relied on an idle share that the plan did not
       state. At 400 ppm a fully loaded link fills a queue in about 20 ms.
     - minor
     - Replaced by the fix of S1. The traffic source keeps one idle cell in
       2,500, and the scheduler sends idle cells only when nothing is
       queued.
     - Model self-check 'rate study, idle only when nothing is queued: no
       cell lost'. Bench run workload (911 data cells in 912 slots, tx_clk
       200 ppm slower than rx_clk).
     - Model self-check and bench run workload pass. The workload run holds
       24 frames, far too few to fill a queue, so the rate study of the
       model is what covers R9.
   * - R10
     - A zero input does not clear the recursive encoder, so a zero tail does
       not bring it back to state 0.
     - minor
     - The tail input is the feedback bit for three steps, then 0.
     - Model self-check 'R10 feedback tail reaches state 0 from all 8
       states' and two more R10 checks. tests/unit/viterbi (frames that end
       in each of the 8 states). The top-level testbench checks the tail of
       every frame sent east.
     - Model self-check, tests/unit/viterbi and every bench run pass.
   * - R11
     - The memory table showed port A of the deinterleaver banks as
       write-only and gave the transmit build time as 1,020 cycles.
     - minor
     - Corrected to write or read, and to 1,024 cycles, in the Memories and
       Throughput sections of the specification.
     - No test, since it is a document correction.
     - Closed.
   * - R12
     - The plan said the chip's trees balance our registers, which
       contradicts the block's own skew limit, its port budgets and the
       frozen tree of the ECO.
     - minor
     - The block's own tree balances each clock within 0.6 ns, and the port
       budgets count from the mean clock arrival.
     - The project's skew script. Sign-off check clocks.
     - flow/checks/clock_skew.py passes on the tree of run
       backend-05-channels at depth 24 (rx_clk 0.49 ns, tx_clk 0.48 ns,
       hclk 0.44 ns, slow corner, placement parasitics). The sign-off check
       clocks is in the full sign-off run.
   * - R13
     - rx_clk was constrained at its nominal period, 1.6 ps optimistic for a
       clock recovered from a transmitter with the same 200 ppm tolerance.
     - minor
     - Both link clocks are constrained at 8.331 ns in constraints/func.sdc.
     - Sign-off check sdc. The clock items of the sign-off bench group check
       the period that the runs apply.
     - Sign-off check sdc passes on the placement of flow-06-depth24, with
       both link clocks at 8.331 ns. The clock items pass, with rx_clk
       applied at 8.331 ns and tx_clk at 8.329 to 8.333 ns.
   * - R14
     - Clock to DOUT was quoted at the best point of the SRAM's table.
     - minor
     - About 7.0 ns with the derate is assumed, and every DOUT goes straight
       into a flop placed at the pin.
     - Reading of the RTL. Sign-off check slack at the slow corner.
     - Every DOUT in use is captured directly by a flop (kr_cell_queue,
       kr_deinterleaver, kr_rs_decoder, kr_interleaver), and the floorplan
       check of flow-06-depth24 found each of these flops placed at its pin.
       In the full sign-off (signoff-03) no SRAM output path fails setup. The
       two setup misses are in the add-compare-select loop of u_viterbi_b.
   * - R15
     - The survivor-depth rule and its cost were stated loosely.
     - minor
     - Section 6.4 of "Evaluation of Word Length Effects on Multistandard
       Soft Decision Viterbi Decoding" gives 20 to 32 steps for K = 4. Even
       depths from 24 to 48 are allowed, and the depth is 24, the one
       nearest the planned block size at the first synthesis.
     - tests/unit/viterbi at SURVIVOR_DEPTH 24, 32 and 48. Model self-check
       '2720 steps per stream at SURVIVOR_DEPTH 24, 32, 48'.
     - Both pass. Synthesis gave 1,669 fewer cells at 24 steps than at 32
       (flow-06-depth24 against flow-05-fence-bm), about 104 cells per step
       per decoder.
   * - R16
     - A gap in rx_valid after a frame held the last steps of that frame in
       the decoders.
     - minor
     - The tail flush does not wait for input, and every unit after the
       deinterleaver runs freely.
     - tests/unit/viterbi (the flush must end within a 300-cycle gap). Bench
       run strobe (300 idle cycles after a frame). Each bench run that plays
       a case ends with a frame and no further input.
     - tests/unit/viterbi and every bench run pass.
   * - R17
     - The SRAM inputs need about 1.0 ns of hold at the slow corner and
       0.4 ns at the fast corner on about 770 driven pins, the largest
       hold-buffer cost.
     - minor
     - Each SRAM is clocked earlier than its launching flops within the
       0.6 ns skew budget, and hold repair adds delay cells for the rest.
       Revision A leaves hold margin at these pins for revision B.
     - The hold-buffer area script in both revisions. Lines 'sram input
       hold' of the repair-stage timing summary.
     - In run backend-05-channels the SRAM clocks arrive 0.16 to 0.23 ns
       before the register mean, and repair after the tree meets hold at
       both corners with 1.19% of cell area in hold buffers. Global route
       then reads the SRAM input hold 0.19 ns short, which the ECO stage on
       the routed database repairs. flow/checks/hold_area.py runs on the
       final database. Revision B not run yet.
   * - S1
     - The input runs at +200 ppm with 2,499 data cells in 2,500 and the
       output at -200 ppm. A forced idle cell in 2,500 leaves the output
       400 ppm short, and a 39-cell queue fills after about 29 ms and then
       loses good cells.
     - serious
     - The scheduler sends an idle cell only when no complete cell is queued.
       The idle share is the traffic source's duty.
     - Model self-check 'rate study, idle only when nothing is queued: no
       cell lost' and 'rate study, one forced idle in 2,500: the 39-cell
       queue overflows'. The scheduler rule in the specification.
       tests/unit/tx_path (no idle cell while a queue holds a complete
       cell).
     - Model self-check passes, with no cell lost in 40 ms under the rule and
       the first drop at 28.75 ms with a forced idle. tests/unit/tx_path
       passes.
   * - S2
     - An rx reset clears the published write pointer while the flush
       request crosses in a separate synchronizer. The read side can see the
       cleared pointer first, compute 894 words available and send a
       half-written cell under fresh parity.
     - serious
     - The pointers have no reset, and an rx reset only stops publishing.
       They are cleared only by a flush, which the read side raises while it
       ignores the write pointer. The read side starts no cell while a flush
       is pending, and clears only on a fresh acknowledge with the write
       pointer seen at zero.
     - Murphi model model/queue_flush.m with RESET_CLEARS_POINTER as the
       fault (invariant "reader never sees uncommitted words").
       tests/unit/cell_queue phase "rx reset after a commit", which is the
       model's counterexample.
     - Murphi model passes (992,750 states) and fails with the fault put
       back. tests/unit/cell_queue passes, this phase included.
   * - S3
     - An asynchronous rx reset assertion can glitch the write address of a
       queue SRAM while its write enable is high, and corrupt a word that the
       read side is sending.
     - serious
     - The rx reset synchronizer asserts on an rx_clk edge as well as
       releasing on one (u_rx_reset_sync with SYNC_ASSERT = 1 in
       rtl/kerrera_rdp.sv). Every rx flop then changes just after an edge,
       including running and cell_open, which reach the write-pin flops of
       each queue SRAM through take_first and take_word. The write-pin flops
       themselves have no asynchronous reset.
     - Reading of rtl/kr_reset_sync.sv and rtl/kr_cell_queue.sv. Static
       timing, in which the paths from the synchronized rx reset to the SRAM
       pins are ordinary timed paths. No simulation can show the glitch.
       tests/unit/cell_queue resets rx in mid-cell.
     - Fixed. tests/unit/cell_queue passes. signoff --early passes lock,
       exceptions, constrained and sdc on the placement of flow-06-depth24.
       Slack not run yet. It needs the routed design.
   * - S4
     - An early or missing frame strobe had no defined result. Units could
       stay misaligned, with the deinterleaver bank boundary inside every
       later frame and old survivor steps entering the new bank.
     - serious
     - Every rx_frame with rx_valid starts a new frame and discards an
       incomplete one, including its steps in the survivors or the flush.
       Valid cycles after cycle 1,361 are ignored until the next strobe.
     - Bench run strobe (strobes at cycle 700 and on the last tail cycle,
       stray valid cycles). tests/unit/viterbi (a strobe during the flush,
       strobes on consecutive cycles). tests/unit/rs_decoder (dec_first
       after 700 words). Model self-check 'early strobes drop their frames,
       stray valid cycles are ignored'.
     - Model self-check, tests/unit/viterbi, tests/unit/rs_decoder and
       bench run strobe pass.

The statuses come from these runs of the committed sources:

* make model-check, in which all 40 self-checks pass.
* make murphi, which explores 992,750 states of model/queue_flush.m without
  error. The model fails its invariant when JUMP_PUBLISH or
  RESET_CLEARS_POINTER is set.
* The five benches under tests/unit, with tests/unit/viterbi at
  SURVIVOR_DEPTH 24, 32 and 48.
* The lock, design and bench groups of signoff. All eleven bench runs pass at
  12 line bits per cycle.
* The coverage and mutant groups of signoff, with 99.78% of lines and 98.50% of branches covered and
  26 of 30 mutants (15 of 20 in control logic) caught, in signoff-03.
* The flow through repair at SURVIVOR_DEPTH 24 (flow-06-depth24) with its
  floorplan check, and signoff --early on its repaired placement.
* The clock trees of backend-05-channels and route-02, and the full sign-off
  of the routed layouts (signoff-01 before the ECO stage, signoff-02 after
  it, signoff-03 on route-02 with the floorplan sized to the area at freeze).

The flow reaches a routed layout with its GDS, and the full sign-off has run
on it (runs signoff-01 to signoff-03). Its open items are in signoff/pending
and in the record of signoff-03.
