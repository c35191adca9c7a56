SRAM clock stage: tx_clk skew within 0.6 ns
===========================================

This run adds one stage to route-03's flow: after the two ECO rounds, SRAMs whose extracted
clock arrives early are delayed to the tree's own target, and the changed nets are routed
again (``flow/scripts/sram_clock.tcl`` and ``flow/scripts/eco_route.tcl``, stage
``11_eco3``, commit 509f0fe). The stages up to the second ECO round are route-03's own:
the build folder of route-03 (empty-folder build at c89f9f1, see that record) was copied,
and make found every earlier stamp unchanged, so it ran only the new stage, the finish, the
GDS and the picture. Thread counts as pinned in the flow (8 for routing and the ECO stages).

Cause
-----

The tree builder hangs the clock pins of each SRAM and domain on a buffer of its own at a tap
chosen by estimated wire delay, aiming at ``CTS_SRAM_SKEW`` (0.5 ns) before the latest register
of the domain but not before the earliest one (``flow/scripts/cts.tcl``, SRAM taps). After
routing, five SRAM clocks of tx_clk came out before the earliest tx_clk register (2.902 ns),
u_queue_v0's B_CLK by 0.24 ns, and the spread of tx_clk reached 0.693 ns (route-03,
``12_final_clock_pins.txt``). The trim of the ECO rounds delays register branches only.

Fix
---

The stage reads the extraction of ``11_eco2`` and, for each domain, takes the target of the
tree stage, max(latest register - 0.5 ns, earliest register), from the extracted arrivals.
Each SRAM clock net that arrives more than ``ALIGN_TOLERANCE`` (0.05 ns) before it gets
``ALIGN_BUFFER`` (sg13g2_buf_4) cells in front of the SRAM pins, one at a time, the chain's
delay timed again after each, up to ``ALIGN_MAX_BUFFERS`` (4). A queue SRAM's pins are
counted each in its own clock's domain. Setup is then sized where it falls under 0.05 ns (none
did), hold is repaired to the ECO rounds' 0.05 ns, the nets of new and moved cells lose their
wires, and ``eco_route.tcl`` routes them and repairs antennas. The stage log's lines
(``11_sram_clock.log``)::

  ALIGN: rx_clk registers 2.928 to 3.407 ns, SRAM target 2.928 ns
  ALIGN: u_queue_e0.u_ram.g_512x32.u_macro rx_clk at 2.840 ns, 1 buffers add 0.185 ns, 3.025 ns for a target of 2.928
  ALIGN: tx_clk registers 2.902 to 3.352 ns, SRAM target 2.902 ns
  ALIGN: u_interleaver.u_ilv_bank0.g_512x32.u_macro tx_clk at 2.851 ns, 1 buffers add 0.164 ns, 3.015 ns for a target of 2.902
  ALIGN: u_interleaver.u_ilv_bank1.g_512x32.u_macro tx_clk at 2.754 ns, 1 buffers add 0.169 ns, 2.924 ns for a target of 2.902
  ALIGN: u_queue_v0.u_ram.g_512x32.u_macro tx_clk at 2.659 ns, 2 buffers add 0.309 ns, 2.968 ns for a target of 2.902
  ALIGN: u_queue_v1.u_ram.g_512x32.u_macro tx_clk at 2.769 ns, 1 buffers add 0.183 ns, 2.952 ns for a target of 2.902
  ALIGN: u_queue_v2.u_ram.g_512x32.u_macro tx_clk at 2.729 ns, 1 buffers add 0.160 ns, 2.890 ns for a target of 2.902
  ALIGN: 7 buffers in front of SRAM clock pins
  ALIGN: 9 cells added, 60 resized or moved, 104 nets to route again

The 2 other cells are hold buffers; the 60 moved cells were shifted by the legalization to
make room for the new ones. The routing of the 104 nets ended with 0 violations; 3 nets broke
the antenna rule, got a diode each and were routed again, and the second antenna round found
none.

A first try of the stage counted a queue SRAM's tx_clk pin in the rx_clk domain as well, since
``all_registers -clock`` returns every clock pin of a cell that either clock reaches. It was
stopped while its routing ran, and the stage now keeps only the pins that the clock reaches.

SRAM clock arrivals, slow corner (ns)
-------------------------------------

Before: extraction of ``11_eco2``. Estimate: the stage's timing after its edits, with the new
nets not yet routed. Routed: ``12_final_clock_pins.txt``. Pins that got no buffer are left out.

==========================================  ==========  ==========  ==========
SRAM clock pin                              Before      Estimate    Routed
==========================================  ==========  ==========  ==========
u_queue_e0 A_CLK (rx_clk)                   2.840       2.966       3.000
u_interleaver.u_ilv_bank0 A_CLK, B_CLK      2.851       2.994       3.017
u_interleaver.u_ilv_bank1 A_CLK, B_CLK      2.754       2.891       2.980
u_queue_v0 B_CLK (tx_clk)                   2.659       2.923       2.983
u_queue_v1 B_CLK (tx_clk)                   2.769       2.901       2.947
u_queue_v2 B_CLK (tx_clk)                   2.729       2.860       2.921
==========================================  ==========  ==========  ==========

The routed wires of the new nets add 0.02 to 0.09 ns to the estimate, and all six stay before
the latest register of their domain. u_queue_e0's B_CLK, which got no buffer, moved from 2.856
to 2.836 ns and is now the earliest tx_clk sink.

Before and after
----------------

``flow/checks/clock_skew.py`` on ``12_final_clock_pins.txt``, and the flow's timing summary
(``12_final_timing.txt``, extracted SPEFs):

=====================================  ====================  ====================
Figure                                 route-03              route-04
=====================================  ====================  ====================
rx_clk spread, slow                    0.567 ns              0.523 ns
tx_clk spread, slow                    0.693 ns (miss)       0.517 ns
hclk spread, slow                      0.411 ns              0.411 ns
Setup, slow                            +0.11 ns              +0.11 ns
ACS u_viterbi_a / u_viterbi_b          +0.29 / +0.16 ns      +0.29 / +0.16 ns
Hold, slow / fast                      +0.12 / +0.05 ns      +0.04 / +0.03 ns
SRAM input hold, fast                  +0.05 ns              +0.03 ns
Hold buffers                           1.11%                 1.12% (787 cells)
Utilization                            51.99%                51.99%
=====================================  ====================  ====================

Hold fell by 0.02 ns at the fast corner and 0.08 ns at the slow corner: the stage repaired hold
on the edited netlist with the new nets unrouted, and their routed wires took some of the 0.05
ns margin back. It stays met at both corners. The revision B exposure of this layout
(``12_final_revision_b.txt``): 0 endpoints under +0.020 ns of hold at either corner, 473 pins
over 1.0 ns at the slow corner.

Own checks on this layout (``make signoff-a-checks``): skew, hold buffers, utilization,
outline, pin sides, scan shift through 8 chains of 7,732 flops, four-state reset and feed
points; each figure is in the README's table.

Times (s)
---------

==============  =======
Stage           Time
==============  =======
11_extract3     40
11_sram_clock   157
11_eco3         1,597
12_final        194
12_extract      39
12_report       129
13_gds          24
==============  =======

The earlier stages are route-03's (see that record). A build from an empty folder now runs
all of them plus these, about 30 minutes more than route-03.
