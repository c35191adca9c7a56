Route-14: the base with the SRAM LEF copies, beside route-13
============================================================

Route-14 is the base built at commit e93e6ae, whose flow reads run-time copies of the SRAM
LEFs with the macros' own metal behind each input pin (record antenna-strict). Its setup slack
in the flow's report is +0.04 ns against route-13's +0.14 ns. The two builds' reports and
databases were compared on 2026-12-24 (route-13 from the build folder of release 1.2's make,
route-14 from the build folder of the make at e93e6ae); nothing was run again.

Where the two part
------------------

The flow's timing summaries (``<stage>_timing.txt``, slow corner, ns):

=====================  ===============  ===============  =====================  =====================
Stage                  Setup, 13 / 14   Hold, 13 / 14    ACS u_viterbi_a        ACS u_viterbi_b
=====================  ===============  ===============  =====================  =====================
10_groute              +0.09 / +0.09    -0.09 / -0.08    +0.28 / +0.28          +0.22 / +0.22
11_route               -0.01 / -0.01    -0.01 / -0.01    +0.05 / +0.05          +0.32 / +0.20
11_eco (round 1)       +0.14 / +0.05    +0.05 / +0.03    +0.14 / +0.10          +0.32 / +0.20
11_eco3                +0.15 / +0.05    +0.09 / +0.10    +0.15 / +0.11          +0.32 / +0.20
12_final               +0.14 / +0.04    +0.09 / +0.10    +0.14 / +0.08          +0.32 / +0.20
=====================  ===============  ===============  =====================  =====================

The global route's antenna repair (logs/11_route.log) puts 71 diodes in route-14 against 67 in
route-13, the four more on SRAM input nets that the LEF copies now flag, and the total wire
after it is 4,791,844 um against 4,791,652 um. The placement before it is the same. The
detailed route that follows therefore starts from other guides, and the add-compare-select
loop of u_viterbi_b comes out 0.12 ns worse in route-14 from that stage on. The ECO rounds
repair setup to a margin of 0.15 ns on their own estimate: round 1 (logs/11_eco.log) resized
three cells and ended at +0.156 ns with path_metric[48] of u_viterbi_b as its worst endpoint,
and rounds 2 and 4 swapped pins and ended at +0.153 and +0.152 ns. After each reroute the
extracted figure is about 0.1 ns lower (+0.05 ns after round 1), so the estimate of the
rerouted nets, not the repair's margin, decides what is left.

The worst paths
---------------

Route-13's worst setup path (12_final_paths.rpt) is in u_viterbi_a, from path_metric[87] to
path_metric[73], at +0.142 ns; route-14's is in u_viterbi_b, from
u_branch_metric.bm_pair_sum_b[20] to u_viterbi_b.path_metric[48], at +0.042 ns. On route-14's
path, one cell takes 0.925 ns: u_viterbi_b._16648_, an sg13g2_xnor2_1 that drives the net
u_viterbi_b._4209_ (three loads, 0.080 pF, 1.048 ns transition). That net has 312.95 um of wire
in both databases, and the same cell sits at (1291.68, 718.2) um in both: it is not new in
route-14, only on the worst path there. Route-13's path has the same pattern, an xnor2_1 on
0.067 pF at 0.864 ns (u_viterbi_a._13937_).

Neither base misses a target; revision A's sign-off of route-14's layout (signoff-19) gives
setup +0.042 ns and hold +0.047 ns. The long xnor2_1 nets in the decoders' loops are the
first place to look for margin in a later base; they were not changed here, because the base
layers of release 1.2 are built as before apart from the LEF copies.
