Mutant-proof: an own proof for mutant 10
========================================

With change CR-1 in the RTL, the sign-off's mutant draw holds mutant 10,
``rtl/kr_cell_queue.sv:235``, where ``write_gray_seen == '0`` is stuck at 1 in
u_queue_v1.read_clear. The command proved it equivalent on release 1.1's RTL (signoff-13)
and now leaves it undecided, so the mutant check counts 25 of 30 (record bench-cr1). We ran
``signoff run signoff/kerrera_rdp.toml -j 3 --only mutants`` again with signoff 1.6d on
2026-12-23 and got the same result, 25 of 30 caught and 0 others proved equivalent, in
377 s. The row stays in signoff/pending as a 'tool:' row.

``make mutant-proof`` (flow/checks/mutant_equivalence.py, cases in
tests/cases/mutant_equivalence) stands in for the undecided proof. It reads kr_cell_queue
with the parameters of u_queue_v1, applies the mutation, builds a miter of the two copies with
``clk2fflogic`` and gives it to ABC's ``&scorr`` and ``pdr``.

- Both clocks are free inputs of one global step, so their edges come in any order or
  together. Inputs and resets may change at any step.
- Each reset is held asserted until its own clock has risen once, and is free after that.
  Registers without reset start at any value, the same in both copies.
- The SRAM macro is cut out. Its input pins are compared at every step and its outputs are
  inputs shared by both copies.

=======================================================  ===========================================  ======
Case                                                     Result                                       Time
=======================================================  ===========================================  ======
mutant 10, every register and output                     proved, invariant of 694 clauses             1.6 s
'&& visible' replaced by '&& 1'b1' in avail_next (bad)   counterexample of 13 steps, rd_cell_avail    2.0 s
mutant 10 with a 1 s limit                               undecided, so FAIL                           3.8 s
``make mutant-proof`` in all                             good case passes, bad case fails             21.5 s
=======================================================  ===========================================  ======

The outputs-only form of the proof on mutant 10 stayed undecided after 240 s of PDR (frame
32), and only the stronger form that compares every register closes.

Not covered by the proof:

- With the tx reset free from power-up, the copies differ after 2 steps, and with the rx
  reset free after 6, at the macro's read address, from old values in the synchronizers. The
  top's reset synchronizers hold both sides in reset over the first edges, which the proof
  assumes and does not show.
- The proof is of zero-delay RTL, in which each two-flop synchronizer takes its bits at one
  instant. A capture that mixes a new acknowledge with old write-pointer bits, which is what the
  removed term guards against, is not modelled.

Retries of the sign-off's proof on 2026-12-23
---------------------------------------------

``signoff run signoff/kerrera_rdp.toml -j 4 --only mutants`` with signoff 1.6d, to its own
folder at 14:20: 25 of 30 caught, mutant 10 undecided as before (proofs/proof10.log: "No
output failed in 7 frames ... Reached limit on the number of timeframes (8)"). A trial copy of
the configuration with ``patience = 4``, run with ``--only mutants`` at 16:33 and stopped once
its proof of mutant 10 was written, gave the same ABC command line (``dprove ... -F 2 -V 0 -A 8
-E 500``) and the same stop at 8 time frames: patience scales the command's time-outs, not this
limit. The copy was not kept.
