Tools: revision B's hclk hold uncertainty in the sign-off configuration
=========================================================================

signoff/kerrera_rdp_eco.toml sets ``uncertainty_ns = [0.06, 0.5]`` for hclk, and the locked
limits that it includes set ``[0.04, 0.5]``. The sign-off command's help (``signoff help
timing``, 1.6d) says that for each key the first ``[[timing.clock]]`` entry that matches
binds. Run against revision A's SDCs, whose hold uncertainty is 0.04 ns on every clock, the
sdc check fails rx_clk and tx_clk but passes hclk (records in signoff/pending: route-03 and
revb-07). This record tries four other ways of writing the entry.

Runs
----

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

Result
------

No try binds revision B's hclk hold uncertainty. The row in signoff/pending stays, with
reason 'tool:', and flow/checks/revb_sdc.py stands in for it (0.06 ns hold uncertainty on
all three clocks in both modes of revision B's SDCs; its faults in
signoff/kerrera_rdp_eco.toml show it failing on a bad SDC). The configuration files of the
tries were not kept; each differs from signoff/kerrera_rdp_eco.toml only as the table says.
