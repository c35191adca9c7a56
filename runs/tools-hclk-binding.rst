Tools: revision B's hclk hold uncertainty in the sign-off configuration
=========================================================================

Until release 1.0, signoff/kerrera_rdp_eco.toml included revision A's locked limits and added
its own grade-1 ``[[timing.clock]]`` entries, ``uncertainty_ns = [0.06, 0.5]`` for hclk
among them. The sign-off command's help (``signoff help timing``, 1.6d) says that for each key
the first ``[[timing.clock]]`` entry that matches binds, and that included files add up. The
locked file's own hclk entry (``[0.04, 0.5]``) came first, so it bound, and the
configuration's hclk entry bound nothing. The command did what its help says. The fault was
in the limits: revision B's figures had no locked file of their own. This was first taken for
a fault of the command, and stood in signoff/pending as a 'tool:' row, with
flow/checks/revb_sdc.py in its place.

Revision B's own locked limits
------------------------------

The specification's revision B limits now stand in signoff/kerrera_rdp_eco.limits.toml
(revision A's limits with 0.06 ns of hold uncertainty on every clock and a maximum transition
of 1.0 ns), and signoff/kerrera_rdp_eco.toml includes that file in place of revision A's and
has no clock entries of its own. The sdc check alone, on release 1.0's build (route-08 and
revb-08), signoff 1.6d, 2026-12-22::

   signoff run signoff/kerrera_rdp_eco.toml --only sdc -v -j 2 -D sdc=constraints \
     -D reva=REL/flow -D revb=REL/revb --out OUT/sdc_revA
   signoff run signoff/kerrera_rdp_eco.toml --only sdc -v -j 2 \
     -D reva=REL/flow -D revb=REL/revb --out OUT/sdc_eco

On revision A's SDCs (constraints/) the check fails hold uncertainty on all three clocks in
both modes, and the transition limit::

   FAIL  sdc          20 of 24 items passed, 412 s
           fail uncertainty/func: hclk hold, rx_clk hold, tx_clk hold: 0.04 ns (above 0 and at least 0.06)
           fail limits/func: set_max_transition: 1.5 (at most 1)
           fail uncertainty/shift: hclk hold, rx_clk hold, tx_clk hold: 0.04 ns (above 0 and at least 0.06)
           fail limits/shift: set_max_transition: 1.5 (at most 1)

On revision B's SDCs (eco/) it passes::

   PASS  sdc          24 of 24 items passed, 445 s

The 'tool:' row is removed from signoff/pending, which is now empty. flow/checks/revb_sdc.py
stays as a check that revision B's SDCs differ from revision A's only in their uncertainty and
transition commands. It no longer stands in for the sign-off.

Earlier tries
-------------

Before the locked file existed, four other ways of writing the hclk entry were tried, as
below. None could bind, for the reason above.


On route-08's final database (record route-08), in a scratch checkout of commit 3b9bfbd
whose only change was one configuration file for each try, from 14:10 to 14:46 on
2026-12-22, signoff 1.6d, one at a time, beside route-08's make::

   signoff run signoff/TRY.toml --only sdc -v -j 2 -D sdc=constraints \
     -D reva=build/flow -D revb=build/flow --out /tmp/tt/TRY

Each try is signoff/kerrera_rdp_eco.toml with the hclk entry changed as below. A try that
binds must fail hclk hold uncertainty as it fails rx_clk's.

======  =====================================================  ============================
Try     hclk entry                                             sdc check
======  =====================================================  ============================
v1      ``modes = ["func", "shift"]`` added                    22 of 24 passed
v2      two entries, ``modes = ["func"]`` and                  22 of 24 passed
        ``modes = ["shift"]``
v3      ``name = "hcl?"``                                      21 of 24 passed
v4      the three grade-1 entries moved to a file of their     22 of 24 passed
        own, included before the locked limits
======  =====================================================  ============================

Every try printed the same two failures::

   fail uncertainty/func: rx_clk hold, tx_clk hold: 0.04 ns (above 0 and at least 0.06)
   fail uncertainty/shift: rx_clk hold, tx_clk hold: 0.04 ns (above 0 and at least 0.06)

and v3 a third::

   fail unmatched: 1 tighter limits bind nothing (...): [[timing.clock]] hcl? matches no clock

Tries v1, v2 and v4 pass ``unmatched`` (``0 tighter limits bind nothing``), although their
hclk entry is tighter than the locked one and binds nothing. Names are not patterns other
than ``*`` (v3), and neither modes nor include order lets the entry come first for hclk.
