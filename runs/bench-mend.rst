Bench for the held-word mend
============================

The four register crossings (CTRL to rx and to tx, rx and tx counter snapshots to hclk) hold
the sent word in kr_regs_send's data_out, a register with no reset behind its own clock gate.
That gate opened whenever the sending domain was in reset, so data_out took the domain's
reset state on every edge of its clock. A receiver that had already seen the request took
the reloaded word two of its edges later. Interface document, section Read bound, wants
the last snapshot before a link reset to stay readable, and section Meeting requests wants
no copy or shadow with a mixed word. The gate now opens on a load alone
(kr_regs_send.sv, HELD_RESET_OPEN at 0), and the base layers keep the old crossings
(HELD_RESET_OPEN=1 in SYNTH_PARAMETERS) for the metal patch.

We added two tests and ran each on the mended RTL and on a scratch copy of the checkout,
outside the repository, whose four HELD_RESET_OPEN defaults were 1 (the faulty crossing).

Top-level bench, run link_reset
-------------------------------

The workload case with both link clocks at 8.331 ns and hclk at 16.673 ns, CTRL written
0x3F. Eleven rx resets and eleven tx resets fall in turn on frames 1 to 22, each held for
about 160 to 190 hclk cycles and ending at a fixed line, so that its start moves by about
one hclk cycle a round over the snapshot hand-over. Before each reset every counter of the
domain is read (27 rx, 8 tx), and 20 hclk cycles into it again, and each read during the
reset must be at least the one before. The sign-off allows twelve runs, so the back-channel
run's six short tx resets moved to the end of run tx_reset, after its cells are judged.

``signoff run signoff/kerrera_rdp.toml --only lock,design,bench -j 2``, each with its own
output folder::

   mended RTL:  PASS  bench        17 of 17 items passed, 57 s
                link_reset: 11 rx and 11 tx resets (11 and 11 after a counted frame), 385 reads
                compared, 0 rx and 0 tx resets with a read below the one before
   faulty copy: FAIL  bench        16 of 17 items passed, 62 s
                fail run/test=link_reset: BENCH FAIL 5 errors in run link_reset
     ERROR at 110867.8 ns: link_reset: RX_FRAMES reads 0 in the rx reset from 110502.4 ns, 1 before it
     ERROR at 133576.0 ns: link_reset: RX_FRAMES reads 0 in the rx reset from 133212.7 ns, 1 before it
     ERROR at 162969.9 ns: link_reset: TX_FRAMES reads 0 in the tx reset from 162594.9 ns, 1 before it
     ERROR at 185678.0 ns: link_reset: TX_FRAMES reads 0 in the tx reset from 185305.2 ns, 1 before it
     ERROR at 208386.2 ns: link_reset: TX_FRAMES reads 0 in the tx reset from 208015.5 ns, 1 before it

Every other run passes on the faulty copy too, so link_reset alone catches the fault. It
catches it by chance of phase: 5 of the 22 resets begin between a request and its take.
Twelve clock settings tried on a scratch copy of the bench (hclk at 0, 200 and 400 ppm
either way, tx_clk at 200 ppm either way) all failed the faulty copy with 2 to 5 misses and
passed the mended RTL. Before a reset most counters read 0 or a few, so in practice only
RX_FRAMES and TX_FRAMES show the fault, and the run checks "at least the read before", not
that a shadow stays steady through the reset.

Register unit bench, hresetn case
---------------------------------

tests/unit/ahb_regs/tb_ctrl_crossing.sv wires the RTL's kr_regs_send and kr_regs_take for
rx and tx as kr_ahb_regs does, with the bench's own copies of CTRL and the two link copies,
and puts a different transport delay on each bit of the held word (0.3 to 6.6 ns).
hclk runs at 16.673 ns against 8.331 and 8.330 ns. Each of 400 rounds writes CTRL with a
value that sets two of its seven bits, waits for both copies, and pulses hresetn for one to
three hclk cycles at a point swept over the load of one sender. On every link clock edge
each copy must hold a written value or the reset value. ``make -C tests/unit/ahb_regs run``::

   mended RTL:  rx copy: 0 words neither written nor the reset value, 224 takes during hresetn
                tx copy: 0 words neither written nor the reset value, 212 takes during hresetn
                BENCH PASS
   faulty copy: rx copy: 143 words neither written nor the reset value, 222 takes during hresetn
                tx copy: 153 words neither written nor the reset value, 218 takes during hresetn
                BENCH FAIL: 296 errors

The first bad words on the faulty copy were 0x11D, 0x135, 0x117 and 0x035 (rx) and 0x12F,
0x13E and 0x00B (tx). The case copies kr_ahb_regs' CTRL and copy registers rather than
instantiating them, so it does not follow a change there, and it has no metastability model.
The existing case tb_ahb_regs, without delays, passes the faulty copy.

Mutants and coverage
--------------------

``signoff run signoff/kerrera_rdp.toml --only mutants,coverage -j 3`` (signoff 1.6d) on the
mended RTL and the twelve-run bench::

   PASS  coverage     3 of 3 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 419 s

Lines 99.78%, branches 98.68%, mutants 26 of 30 (86.7%) and 15 of 20 in control (75%).
Mutant 10 of the draw is the same as on the CR-1 RTL (kr_cell_queue.sv:235,
'write_gray_seen == '0' stuck at 1 in u_queue_v1.read_clear), whose proof stopped at ABC's
limit of 8 time frames on the CR-1 RTL, is now decided equivalent by the command's own
proof, and the command notes that nothing fails under the 'tool:' rows of signoff/pending,
which were then removed. The nine survivors are the nine of the README, section Surviving
mutants, and each passes link_reset as well as the eleven other runs.

The metal patch
---------------

flow/scripts/metal_patch.py maps a clock-gate enable that loses a term by holding one input
of the enable's own driver at 1 from a spare tie-high net with room under the fanout
limit. Its self-check simulates the patched final netlist against the mended synthesis on
4096 random vectors. Given a tie fanout of 3 (every tie-high net full), it stops with
"FAIL no tie-high net with room for a load". The base's synthesis with HELD_RESET_OPEN=1
equals that of commit 599ae02 byte for byte.
