Bench for change CR-1
=====================

Change CR-1 sets TX_HOLD from reset (CTRL and both link copies reset to 0x13F) and makes
ID read 0x4B52_0101 (interface document, section Changes). With the changed RTL on top of
b0a9732 and release 1.1's bench unchanged, ``make bench`` failed 8 of the 12 runs. Every run
that plays traffic before it writes CTRL found the queues full and nothing east::

   FAIL  bench        9 of 17 items passed, 33 s
   ERROR at 405895.0 ns: workload: counter CELLS_IN[0] reads 39, expected 197
   ERROR at 406195.0 ns: workload: counter CELLS_DROP_FULL[0] reads 158, expected 0
   workload: 0 of 24 frames delivered whole, 32688 rx_clk cycles from first strobe to last tail

We rewrote the bench from the documents rather than patch the failing expectations:

- A monitor at the AHB-Lite port records every CTRL value that the slave takes, and
  hresetn as the reset value, with the interface document's times (16 hclk cycles after a
  write, 24 after hresetn rises, 40 link cycles after a link release or a tx_clk restart).
  Every run then judges each east frame whose slots were all decided while every value that
  the tx copy can hold had TX_HOLD set, and such a frame must carry idle cells only. A tx
  reset no longer excuses a frame, since the tx copy resets with TX_HOLD set too, and the
  first frame after a tx reset is judged from the release on. A run that means to hold
  fails when fewer frames than it expects were judged.
- cells and overflow hold from power-up instead of after a 0x13F write, and read CTRL
  0x0000_013F first. Their scheduler order, full-queue and counter checks are unchanged.
- h_reset plays frames 10 to 12 after its third hresetn, writes CTRL once they are
  queued, and then requires every cell to leave in order, with no drop counted.
- Runs that do not test the hold write CTRL 0x0000_003F after start-up (workload, noise,
  rs_errors, strobe, tx_reset, handover), and so does h_reset after its first hresetn.
  rx_reset's first write (0x2F) already clears TX_HOLD.
- ahb and h_reset expect ID 0x4B52_0101, and ahb, h_reset and handover expect CTRL
  0x0000_013F after hresetn. tests/unit/ahb_regs takes the same two values.

Then the same ``signoff run signoff/kerrera_rdp.toml -j 8 --only lock,design,bench`` ran on
the changed RTL (``make bench``) and on a scratch copy of the checkout outside the
repository whose kr_ahb_regs.sv and kerrera_rdp.sv were release 1.1's (commit 3d64ce7), each
with its own output folder::

   CR-1 RTL:         PASS  bench        17 of 17 items passed, 37 s
                     SIGNOFF PARTIAL kerrera_rdp (not signed off): 3 passed; not run: ...
   release 1.1 RTL:  FAIL  bench        12 of 17 items passed, 37 s
     ERROR at 244.6 ns: cells CTRL after power-up: read 0000003f at 0x004, expected 0000013f
     ERROR at 122839.7 ns: east frame 2 carried 35 cells while CTRL.TX_HOLD was set
     ERROR at 303332.4 ns: east frame 18 carried 30 cells, all its slots decided under CTRL.TX_HOLD
     ERROR at 294.6 ns: ahb: ID read in the first cycle after hresetn gives 4b520100

=================  ==============  ==============  ==================  ======  ==========================================
Run                1.1 bench on    new bench on    new bench on 1.1    time    first checks that fail on release 1.1's
                   CR-1 RTL        CR-1 RTL        RTL (3d64ce7)       (s)     RTL
=================  ==============  ==============  ==================  ======  ==========================================
workload           fail (22)       pass            pass                0.61
noise              fail (18)       pass            pass                0.26
rs_errors          fail (16)       pass            pass                0.27
strobe             fail (10)       pass            pass                0.30
cells              pass            pass            fail (16)           0.32    CTRL after power-up, scheduler order,
                                                                               east frames 1 to 5 carried cells under
                                                                               TX_HOLD
overflow           pass            pass            fail (129)          0.30    CTRL after power-up, CELLS_IN[1] 152
                                                                               for 39, cells left east from a full queue
rx_reset           pass            pass            pass                0.74
tx_reset           fail (15)       pass            pass                0.45
h_reset            fail (23)       pass            fail (6)            0.56    CTRL after hresetn, ID, east frames 18
                                                                               to 20 carried cells after hresetn
ahb                fail (6)        pass            fail (6)            0.34    ID in the first cycle after hresetn,
                                                                               CTRL reset value
backchannel        pass            pass            pass                0.09
handover, seed 1   fail (6)        pass            fail (6)            0.67    CTRL in the first cycle after each of
                                                                               six hresetn pulses
=================  ==============  ==============  ==================  ======  ==========================================

Error counts are in brackets. The times are the new bench on the CR-1 RTL. The twelve runs
take 4.91 s of simulation on the CR-1 RTL and 5.00 s on release 1.1's, against 5.39 s for
release 1.1's bench on its own RTL in the same session, all far under the 40 s that the
sign-off allows. bench_cycles moved from 36,437 to 36,431, because the workload run now
starts with a CTRL write.

What this does not check
------------------------

- The seven runs that clear TX_HOLD at start-up pass on release 1.1's RTL, as they test
  other things. The hold from reset and the release of the held cells rest on cells,
  overflow and h_reset, and the CTRL and ID values on ahb, h_reset and handover.
- tx_reset passes on release 1.1's RTL. There the tx copy starts from 0x3F after a tx
  reset until the register's value arrives, which a probe bound into a scratch copy of the
  bench (not committed) read at 12 to 17 tx_clk cycles after tx_rst_n rose, over the tx
  resets of runs tx_reset, handover, backchannel, ahb and rx_reset. The same reset
  flushes every queue, and in that probe no queue held a complete cell before 53 tx_clk
  cycles after the release. No cell can be chosen in that window, so at the ports the
  hold after a tx reset alone cannot fail on release 1.1. The bench checks that cells
  leave again after it (required frames 2 and 4 of tx_reset) and that a set TX_HOLD
  outlasts a tx reset.
- The lock check reads N/A in the scratch copy, which has no lock folder beside it.

``make mutants`` on the CR-1 RTL, run twice, gave 99.78% of lines and 98.68% of branches
as signoff-13, and 15 of 20 control mutants (75%), but 25 of 30 over the whole design
(83.3%, bar 85%), so the mutants check fails. The tenth survivor, kr_cell_queue.sv:235
('write_gray_seen == '0' stuck at 1 in u_queue_v1.read_clear), was proved equivalent in
signoff-13 and again in this session on an unchanged checkout of release 1.1 (26 of 30,
86.7%), where its place in the draw went to a caught mutant. On the CR-1 RTL its proof
stops undecided in both runs. It cannot change an output, because the read side starts
again only once it sees the write pointer at zero. The other nine survivors are the ones
that README.md lists, and each of them, and this one, passes test=handover with seeds 1
to 6 of the new bench.
