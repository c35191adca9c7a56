Antenna-strict: the antenna ratios of the GDS by a stricter copy of the kit's deck
=================================================================================

Sign-off's antenna check runs OpenROAD's check_antennas on the database, with the technology
LEF's rules, and its DRC leaves antennas aside. The kit's own antenna deck (antenna.drc of the
KLayout rule decks) decides once, on the whole net, whether a gate has a protection diode, and
then judges every layer's cumulative ratio against the limit with a diode (Ant.e, 20000). A
diode or a driver that only a higher metal joins does not protect the gate while the lower
metals are etched, so such a net passes that deck whatever its lower ratios are.

The own check antenna_strict (flow/checks/antenna_strict.py) writes a copy of the kit's deck
into its work folder at run time, with four text substitutions that must each match once: a
layer's area counts only where the net, as joined up to that layer, has no diffusion of over
0.16 um2 (a diode or a driver's output), and every net is judged against the limits without a
diode (Ant.b 200 for metal, Ant.d 20 for vias). It fails on any marker, on a rule missing from
the report, on a substitution that finds nothing, and on a crash or time-out of KLayout. It is
one of revision A's and revision B's own checks (``make metal-checks``, ``make
signoff-b-checks``), and a [[fault]] of both sign-off configurations plants a late diode.

The check on bad inputs
-----------------------

``make antenna-check-cases`` on 2026-12-23 at commit 6dec820, on four one-gate layouts written
by tests/cases/antenna_strict/make_gds.py (gate 0.13 um2)::

   == short passes
   PASS strict antenna deck on build/cases/antenna_strict_cases/short.gds (antenna_case): 0 of 31 rules failed
   == early_diode passes
   PASS strict antenna deck on build/cases/antenna_strict_cases/early_diode.gds (antenna_case): 0 of 31 rules failed
   == long_metal1 fails
   FAIL Ant.b_Metal1: 1 markers
   FAIL Ant.b_Metal2: 1 markers
   == late_diode fails
   FAIL Ant.b_Metal1: 1 markers
   FAIL Ant.b_Metal2: 1 markers
   == stub deck fails
   FAIL strict antenna deck not written: the kit's deck has 0 matches of /area\(d\)\ >\ 0\.16\ \?\ 1\ :\ 0/, 1 expected
   == late_diode, kit's deck: 0 markers

late_diode has 100 um of Metal1 on the gate (a ratio of about 390) and a diode that only a
Metal2 bridge joins: the kit's deck passes it, the copy fails it at Metal1. The sign-off
command's faults check ran the new [[fault]] in both configurations (13 of 13 and 9 of 9 items
passed).

The release 1.2 layouts
-----------------------

The release 1.2 make was repeated on 2026-12-23 from 19:33 with an empty build cache, in a
clean clone at commit 9ba2e53 with an empty build folder (``make -k -j4 signoff``, no
``--record``); record release-1.2 gives the layouts. Its base gave the same final report as
route-13 (setup +0.14 ns, hold +0.05 ns fast; synthesis to GDS 1 h 34 min), revision A the
same patch, and revision B the same final report as revb-15 (setup +0.21 ns, hold +0.03 ns
fast). Its revision A release run ended as release-a-07 did: SIGNOFF FAIL, 31 checks passed,
failed only on mutants, record 17 of 17 within bounds (setup +0.142 ns, hold +0.045 ns,
97.486 mW). The other sign-off runs were stopped, to give the machine to the run below.

The check on each GDS, with 4 threads:

=====================  =========================  ===============  ================
Layout                 Result                     Time             Memory
=====================  =========================  ===============  ================
base (route-13)        FAIL: 28 markers, Metal3   870 s            3.5 GB
revision A (metal-05)  FAIL: the same 28          997 s            3.4 GB
revision B (revb-15)   FAIL: the same 28          1,013 s          3.6 GB
=====================  =========================  ===============  ================

Each marker is a gate inside an SRAM macro, two gates (0.0728 and 0.128 um2) to a pin, so 14
input nets break Ant.b at Metal3 and, cumulatively, on every layer above. Their cumulative
ratios at Metal3 are 209.5 to 276.1 against 200:

==================================  =====  ===========================================
Macro                               Nets   Ratio at Metal3
==================================  =====  ===========================================
u_interleaver.u_ilv_bank1           5      225.9, 225.9, 239.5, 243.8, 276.1
u_interleaver.u_ilv_bank0           4      209.5, 212.0, 217.3, 247.1
u_queue_v0.u_ram                    2      214.9, 221.5
u_deinterleaver.u_dint_bank0        1      257.5
u_deinterleaver.u_dint_bank1        2      209.8, 217.5
==================================  =====  ===========================================

Each of these nets has its driver joined to the SRAM pin only through Metal4, so at Metal3 the
gate sees its Metal2 and Metal3 wiring with no diffusion. check_antennas passes them because
it divides only the routed metal by the pin's gate area and leaves out the macro's own metal
behind the pin, which the SRAM LEF gives as ANTENNAPARTIALMETALAREA. For net10493, at pin
A_ADDR[2] of u_interleaver.u_ilv_bank1 (gate area 0.20085 um2; the macro's own metal 13.08 um2
on Metal2 and 1.52 um2 on Metal3, a ratio of 72.7), ``check_antennas -net net10493 -verbose``
on the base reads a cumulative ratio of 13.96 at Metal2 and 155.74 at Metal3; the copy of the
deck reads 81.0 and 276.1 on the drawn layout.

Not done: the kit's own deck was not run on these layouts (it joins the drivers over Metal4 and
counts them as diodes, so it is expected to pass them, as it passes late_diode); no other macro
kind is in the design.

The fix in the flow
-------------------

Commit e93e6ae: OpenROAD reads run-time copies of the three SRAM LEFs
(flow/scripts/sram_antenna_lef.py, into build/lef) in which each input pin's gate area g is
written as g (1 - P / 200 g), P being the pin's partial metal. A ratio R/g' under 200 then
means (R + P)/g under 200, so the flow's repair_antennas protects these pins for the ratio that
the layout has. The largest own ratio of an input pin is 183.7 (B_BIST_EN of the 256x32 macro,
on a tie cell). GDS, views and sign-off read the kit's LEFs. On the base of the repeat above,
check_antennas with the copies flags 20 nets. Ten of the 14 markers lie nearest to the pins of
eight of these nets (net10434, net10437, net10487, net10488, net10493, net10564, net8224 and
the tx_clk net of u_ilv_bank0's macro); the other four were matched to no net, since a gate
inside a macro need not lie beside its pin.

The make at e93e6ae (route-14, metal-06, revb-16)
-------------------------------------------------

``make -k -j4 signoff-a-checks signoff-b-checks signoff-a-run signoff-b-run`` (make signoff
without the release runs, which the mutant check fails) in a clean clone at commit e93e6ae with
an empty build folder, from 21:47:02 on 2026-12-23, beside the strict checks above and, later,
a CI dry run.

Route-14, the base (synthesis to GDS 1 h 29 min; GDS at 23:16): every stage up to global
placement as in route-13; global route the same congestion (24.20%, no overflow) with 71
diodes from its antenna repair where route-13 had 67; 113 repair diodes in the final layout
where route-13 has 108. The flow's final report::

   routed         setup     slow  wns     0.04  tns      0.00  failing 0
   routed         hold      slow  wns      0.1  tns      0.00  failing 0
   routed         hold      fast  wns     0.05  tns      0.00  failing 0
   routed         acs u_viterbi_a slow  wns     0.08
   routed         acs u_viterbi_b slow  wns      0.2

Setup is 0.10 ns below route-13's (0.14), from the third ECO round on (round 3 and 4 end at
+0.05 where route-13's end at +0.15 and +0.14); the paths were not compared. Every own check of
the base passes (skew rx_clk 0.484, tx_clk 0.545, hclk 0.366 ns; hold buffers 1.14%; 1,898
spares, of which unloaded_cells exempts 1,324; feed points equal to
signoff/kerrera_rdp.power.toml).

Metal-06, revision A: the committed patch again (the written patch equals eco/cr1.patch), 0
cells added, removed, resized or moved, 21 nets rerouted on Metal1 to Metal4, 0 antenna nets.
Every own check passes, antenna_strict among them.

=====================  =========================  ===============
Layout                 Strict antenna check       Time
=====================  =========================  ===============
base (route-14)        PASS: 0 of 31 rules failed 974 s
revision A (metal-06)  PASS: 0 of 31 rules failed in the make
=====================  =========================  ===============

Signoff-19 (revision A on metal-06, no ``--record``, 8 jobs, beside revision B's ECO and a CI
dry run): SIGNOFF FAIL, 30 checks passed, the mutant check open on its 'tool:' row (25 of 30,
as before), and the record check failed on one figure: excepted_endpoints 11,046 against 11,048
in runs/signoff.csv, which holds release 1.2's layouts (signoff-17). Antenna, DRC (3,590 s),
LVS, frozen, equiv and rtl pass; setup +0.042 ns, hold +0.047 ns, 97.434 mW (signoff-17:
+0.142 ns, +0.045 ns, 97.486 mW). A recording run would write the new figures into
runs/signoff.csv; none was made, since revision B below is not clean.

Revb-16, revision B on metal-06: 703 cells added, none resized, removed or moved; registers,
SRAMs and clock cells frozen; setup +0.18 ns, hold +0.03 ns fast (flow's report). Stage times:
first route 1,480 s and second route 1,289 s, with the strict checks and signoff-19 beside
them. Every own check that had run by 00:28 passed. Its second route left one antenna
violation: repair_antennas put a diode on revb_slew_net_9393, which already drives the
fanout limit of 8, the flow took the diode away again over the limit in each of its three
rounds, and the stage ended with "ROUTE: antenna violations remain after 3 rounds" without
failing. Sign-off's antenna check fails that net (ratio 373.09 on Metal2 at fanout9194/A,
limit 200). This is a fault of the revision B flow: a net at the fanout limit gets no diode,
and the stage does not stop. It is open.

The strict check on revb-16's GDS (in the make, 00:17 to 00:33) fails on that net alone: one
gate pair at (2126.5, 519) um with a cumulative ratio of 373.8 from Metal2 on; none of the SRAM
input nets breaks the limit. Revision B's sign-off run (signoff-20, not recording) failed its
antenna check on the same net and was still in DRC when this record was written; its verdict
cannot be SIGNOFF PASS.

=====================  ====================================================  =============
Layout                 Strict antenna check                                  Time
=====================  ====================================================  =============
revision B (revb-16)   FAIL: 2 markers, one net (revb_slew_net_9393), 373.8  about 16 min
=====================  ====================================================  =============

Still open after this record:

- Revision B's ECO must protect a net that is at the fanout limit (for example by moving a
  load to a new buffer before the diode, or by a jumper), and its last route must stop when
  antenna violations remain. Then revision B is run again on metal-06.
- A recording make of both revisions at that commit, so that runs/signoff.csv holds the new
  layouts, and the release runs; release 1.2 is still held by the mutant check's 'tool:' row.
- Release 1.1's layouts were not checked with antenna_strict.

The fix and the release make
----------------------------

Commit 9bcf3ea gives each slew buffer of revision B's ECO at most seven loads, so that a net at
the fanout limit keeps room for a diode, and stops an ECO route whose last antenna round
leaves a violation (record revb-17). Revision B on metal-06 (revb-17) then ended both routes
at 0 antenna nets, and its sign-off run signoff-21 passed the antenna check.

The make of release 1.2 at 9bcf3ea (record release-1.2) ran the strict check on both
revisions' GDS:

=====================  ====================================================  =============
Layout                 Strict antenna check                                  Time
=====================  ====================================================  =============
revision A (metal-07)  PASS: 0 of 31 rules failed                            about 16 min
revision B (revb-18)   PASS: 0 of 31 rules failed                            about 15 min
=====================  ====================================================  =============

signoff-22 and signoff-23 pass sign-off's antenna check. Release 1.1's layouts were still not
checked with antenna_strict.

Release 1.1's revision A
------------------------

Release 1.1's base (its revision A) was rebuilt with ``make flow-gds`` in a clean clone of
commit 3d64ce7 with an empty build folder, from 04:25:25 to 06:05:29 on 2026-12-24 (6,004 s),
as run route-16. Its flow report gives the figures of route-10 (setup +0.16 ns, hold +0.05 ns
fast, add-compare-select loops +0.38 and +0.45 ns); its layout was not compared with
route-10's byte for byte, since route-10's build is gone. The strict check of this commit ran
on its GDS with 8 threads in about 19 min::

   FAIL Ant.b_Metal2: 2 markers
   FAIL Ant.b_Metal3: 48 markers
   FAIL Ant.b_Metal4: 50 markers
   FAIL Ant.b_Metal5: 50 markers
   FAIL Ant.b_TopMetal1: 50 markers
   FAIL Ant.b_TopMetal2: 50 markers
   FAIL strict antenna deck on .../flow/final.gds (kerrera_rdp): 6 of 31 rules failed

So release 1.1's revision A, the last signed-off layout, also breaks the kit's cumulative
limit without a diode, which sign-off's check_antennas passed (signoff-13). The report stops
at 50 markers a rule. The nets behind the markers were not listed, so it is not known how
many of them are SRAM input nets of the kind found in release 1.2's first make. Release 1.1's
revision B (revb-10) was not rebuilt or checked.
