# Kerrera-RDP

Kerrera-RDP is the HDBaseT-Automotive link repeater datapath of a video tunneling chip, on
IHP SG13G2 at 120 MHz. It decodes the trellis-coded PAM-16 stream from the west port with two
radix-4 Viterbi decoders, corrects it with RS(255,247), sorts the tunnel cells into six queues
that cross from rx_clk to tx_clk, and encodes them again onto the east port at four symbols,
12 bits, per cycle. A 130-bit back-channel bus crosses the block from east to west in two
register stages. An AHB-Lite slave on hclk holds control, status and counters. The block is
built flat with the kit's standard cells and eleven two-port SRAMs.

![Routed layout](runs/metal-09.png)

The picture shows revision A of release 1.2's third make, run metal-09 (the base of run
route-18 with change CR-1 and the held-word mend in metal), without its fill: the three SRAM
strips, the decoders (orange) at the west end of the rx channel, the tx channel under the
north strip, the middle gap, and the spare clusters drawn enlarged, green where unused and
magenta where one of their gates drives a load (five clusters by the register block in the
north window). The tie-high nets that the mend uses are not marked.
Release 1.1's layout is in runs/route-10.png.

## Revisions

Two revisions are delivered, and either fits the same place in the chip.

- Revision A is the base layout (`make flow-gds`, with spare cells in its base layers) with
  change CR-1 and the mend of the register crossings' held words made in metal alone, on six
  spare gates and four spare tie-high nets (`make metal-gds`, patch in eco/metal.patch). The
  base is built with release 1.1's register values and register crossings, and the RTL is
  synthesized for the patch and for the sign-off's equivalence.
- Revision B, the grade-1 stepping, is an ECO script on revision A's finished database
  (`make revb`, settings and SDCs in eco/) for a hold uncertainty of 0.06 ns on every clock
  and a maximum transition of 1.0 ns. It changes no logic, clock tree, SRAM, flop, pin or
  outline of revision A, and at most 1,500 cells.

## Status

**Release 1.2 is signed off at commit cde23d2**, revision A by signoff-24 and release-a-09,
revision B by signoff-25 and release-b-09. Its third make (record release-1.2)
built the base with `make flow-gds` at commit 7a72de4 in an empty build folder (run route-18),
then ran `make -k -j4 signoff SIGNOFF_RECORD=--record` at commit cde23d2 in the same folder:
revision A's metal ECO, revision B's ECO, both recording sign-off runs, every own check and
both release runs. The base's inputs are the same at both commits. `make views-a`, `make
views-b` and `make integration-figures` ran in the same build, and every view was read back.
Commits after cde23d2 change records and documents only.

The make mends the register crossings. The held word of kr_regs_send has no reset, and its
clock gate opened whenever the sending domain was in reset, so the word took the domain's
reset state while the other side could still be taking it: a link reset between a
snapshot's request and its take left RX_FRAMES or TX_FRAMES at 0 during the reset, and a
link copy of CTRL could take a mixed word after hresetn. The gate now opens on a load alone
(record bench-mend). The base layers keep release 1.1's crossings, and the mend is made in
metal with change CR-1: the reset input of each enable's own gate is held at 1 from a spare
tie-high net. Release 1.1 and the earlier makes of release 1.2 have the fault.

| Run | What | Result |
|---|---|---|
| route-18 | the base | its final DEF and netlist byte for byte route-17's (a trial of the same inputs, record metal-08); flow report as route-15's: setup +0.04 ns, hold +0.05 ns fast, ACS +0.08 / +0.20 ns; every own check passes |
| metal-09 | revision A: CR-1 and the mend in metal on route-18 | byte for byte metal-08: 6 spare gates and 4 spare tie-high nets, 1,888 spares left unused; 0 cells added, removed, moved or resized; 26 nets rerouted on Metal1 to Metal4; every own check passes, the strict antenna check among them |
| revb-20 | revision B: its ECO on metal-09 | byte for byte revb-19: 707 cells added (540 buffers, 104 delay cells, 63 diodes), none resized or moved; 0 pins over 1.0 ns; antenna rounds end at 0 nets; every own check passes |
| signoff-24 | revision A, recording | SIGNOFF PASS: 31 passed; frozen 9 of 9, equiv and rtl against the mended RTL, mutants 26 of 30, antenna, DRC and LVS pass; setup +0.042 ns, hold +0.047 ns |
| signoff-25 | revision B, recording | SIGNOFF PASS: 31 passed; frozen 4 of 4, equiv against revision A's netlist, mutants 26 of 30, antenna, DRC and LVS pass; setup +0.182 ns, hold +0.017 ns at 0.06 ns uncertainty |
| release-a-09, release-b-09 | `--release` on both | SIGNOFF PASS: 32 passed each, record among them |
| bench-mend | the new bench run and unit case | link_reset and the register unit bench's hresetn case fail the old crossing and pass the mended one |

Release 1.2 is the last signed-off release; release 1.1 (commit 3d64ce7, below) was the one
before.

### Release 1.2's earlier makes

The make at commit 9bcf3ea (route-15, metal-07, revb-18, signoff-22, signoff-23,
release-a-08 and release-b-08) passed every check but the mutant check: on the CR-1 RTL the
command left mutant 10 undecided, so the recording runs ended SIGNOFF OPEN and the release
runs SIGNOFF FAIL (section Surviving mutants). Its layouts have the crossing fault.

The first make of release 1.2, at commit 62b5980 (route-13, metal-05, revb-15, signoff-17,
signoff-18, release-a-07 and release-b-07), had the same verdicts. Its layouts break the kit's
cumulative antenna limit of 200 at Metal3 on 14 SRAM input nets (209.5 to 276.1), which
sign-off's check_antennas passes because it leaves out the SRAMs' own metal behind their
pins; the own check antenna_strict, a stricter copy of the kit's deck, found them (record
antenna-strict). Since then:

- The flow reads SRAM LEF copies that allow for that metal (commit e93e6ae). The base's
  setup slack fell from +0.14 to +0.04 ns with it, because the global route's antenna repair
  puts four more diodes and the detailed route starts from other guides (record route-14).
- Revision B's slew buffers take at most seven loads, so that a net at the fanout limit of 8
  keeps room for a diode, and an ECO route stops when antenna violations remain (commit
  9bcf3ea). revb-16, without it, left one net unprotected in its GDS (record revb-17).

Change CR-1 (interface document and specification, section Changes) sets TX_HOLD from
reset, so that CTRL and both link-domain copies reset to 0x0000_013F and no cell leaves east
before software writes CTRL, and makes ID read 0x4B52_0101, whose low byte counts metal
revisions. The bench holds east traffic from every reset until that write, and five of its
twelve runs fail on release 1.1's RTL (record bench-cr1).

The spare plan: 125 clusters of two rows on a 180 um grid over the standard-cell rows, each
with one inv, nand2, nand3, nor2, nor3, a21oi, o21ai, mux2, xor2 and buf, an antenna diode
and three tie cells, and 37 of them also with an sg13g2_sdfrbp_1 and an sg13g2_sdfbbp_1
(integration notes, section Spare cells). They are placed and fixed before global placement,
so they keep their names and places from one build of the base to the next. Revision A
uses ten of them, listed in eco/metal.patch: change CR-1 six gates (spare_116_inv_1,
spare_117_inv_1, spare_081_inv_1, spare_082_inv_1, spare_123_a21oi_1, spare_123_inv_1), and
the held-word mend the tie-high nets of four clusters (spare_071_tiehi_2, spare_081_tiehi_2,
spare_082_tiehi_1, spare_116_tiehi_1), each at most 8 loads with it. 1,888 are left. Every
ECO round of the flow holds the cells that keep their master: in route-15 the three rounds resized
or moved 8, 1 and 1 cells (route-13: 8, 0 and 0; route-10's first round: 79).

The base beside release 1.1's revision A:

| Figure | Release 1.1 (route-10) | Base of release 1.2 (route-18, as route-15) |
|---|---|---|
| Global route use, overflow | 24.09%, 0 | 24.20%, 0 |
| Setup slow, hold fast (flow's report) | +0.16 ns, +0.05 ns | +0.04 ns, +0.05 ns |
| Add-compare-select loops | +0.38 / +0.45 ns | +0.08 / +0.20 ns |
| Skew rx_clk, tx_clk, hclk | 0.469, 0.449, 0.378 ns | 0.484, 0.545, 0.366 ns |
| Standard-cell area, utilization | 1,159,269 um2, 52.15% | 1,181,372 um2 with 20,860 um2 of spares, 52.57% |
| Hold buffers | 1.22% | 1.14% |
| Revision B's exposure, pins over 1.0 ns | 376 | 432 |

The tx channel's detour of route-09 did not return: its net u_queue_e1._502_ has 46.7 um of
wire in route-15 by the database's wire length (route-13: 44.8 um the same way; route-12's
record gives 44.0 um of centre line, route-09 450.9 um).

Found and fixed on the way to the first make: revision B's second route crashed when diodes
removed over the fanout limit left gaps in the names that repair_antennas counts on (revb-12,
revb-13), and revision A's database, read again from LEF and DEF, had lost the base's clock
pin types and supply rules, so revision B froze no register (revb-13) and left its new cells
and fill off the supply (revb-14).

### Release 1.1

**Release 1.1 is commit 3d64ce7.** One `make -k -j4 signoff SIGNOFF_RECORD=--record` in a
clean checkout of that commit with an empty build folder, started at 22:56:16 on 2026-12-22,
rebuilt both revisions to their GDS, ran both sign-off runs with `--record`, every own check of
both revisions and then both release runs (record release-1.1). `make views-a` and `make
views-b` ran in the same checkout beside it, and every view was read back.

- Revision A is run route-10 (its flow took 1 h 16 min). Its sign-off run signoff-13 gives
  SIGNOFF PASS (30 checks, DRC and LVS among them) and every own check passes. Setup
  +0.159 ns, hold +0.050 ns at the fast corner, add-compare-select loops +0.38 ns
  (u_viterbi_a) and +0.45 ns (u_viterbi_b).
- Revision B is run revb-10, the ECO on route-10 (35 min): 635 cells added, none resized, no
  other cell moved. Its sign-off run signoff-14, against revision B's own locked limits, gives SIGNOFF PASS
  (31 checks, DRC, LVS, equivalence with revision A's netlist and the frozen table among them)
  and every own check passes. Setup +0.091 ns, hold +0.028 ns at 0.06 ns uncertainty on
  every clock, 0 pins over 1.0 ns.
- Release runs, each after its revision's recorded run: release-a-06 (31 checks) and
  release-b-06 (32 checks) give SIGNOFF PASS with `--release`, record among them. The make
  ended without error after 2 h 57 min (10,609 s).

What changed since release 1.0 (commit c1825ca, records release-1.0, route-08, revb-08):

- Revision B is judged against its own locked limits (signoff/kerrera_rdp_eco.limits.toml),
  so the sign-off binds its 0.06 ns hold uncertainty on hclk as on rx_clk and tx_clk. The
  earlier 'tool:' row was a fault of the configuration, not of the command: revision A's
  locked hclk entry came first (record tools-hclk-binding). signoff/pending is empty.
- The scan stitch stage removes the ten buffers that it left without a load in release 1.0,
  and the own check unloaded_cells stops on any cell whose outputs drive nothing.
- The third ECO round moves only the cells that it adds or resizes. The first make of this
  release, without that change, missed setup by 3.92 ns after a rerouted net took a detour
  (record route-09).
- The bench has a twelfth run, test=handover, for the surviving mutants (below).
- The hand-off views add a shift-mode Liberty model at each corner, and kerrera_rdp.pg.v is
  read back with its supply pins.

## Targets

These are the figures of release 1.2's third make (record release-1.2), of the RTL with
change CR-1 and the held-word mend: revision A is metal-09 on the base route-18, judged by
signoff-24; revision B is revb-20, judged by signoff-25. Sign-off timing uses extracted parasitics with 12% more or less
capacitance at the slow and fast corners, and 5% OCV. The earlier makes of release 1.2 (commits
62b5980 and 9bcf3ea) are in records signoff-17, signoff-18, signoff-22 and signoff-23, release 1.1's figures (route-10, revb-10) in
signoff-13 and signoff-14, and release 1.0's in signoff-11 and signoff-12.

| Target | Specification | Revision A | Revision B | Runs |
|---|---|---|---|---|
| Throughput | 12 bits per rx_clk cycle | 12.0 | 12.0 | signoff-24, signoff-25 (bench) |
| Setup, both modes, every corner | met | +0.042 ns | +0.182 ns | signoff-24, signoff-25 |
| Hold, both modes, every corner | met with 0.04 ns (A), 0.06 ns (B) uncertainty | +0.047 ns (fast corner) | +0.017 ns (fast corner) | signoff-24, signoff-25 |
| Add-compare-select loops | met | +0.08 / +0.20 ns | +0.18 / +0.19 ns | metal-09, revb-20 (flow's reports) |
| Transition | 1.5 ns (A), 1.0 ns (B), and each pin's own limit | 0 pins over; nearest its limit an SRAM pin, 0.504 of 0.595 ns | 0 pins over; worst output13600/A, 0.904 of 1.0 ns | signoff-24, signoff-25 |
| Fanout, capacitance, clock-pin slew at typical | 8, Liberty, 150 ps | pass, clock pins 132 ps | pass, clock pins 110 ps | signoff-24, signoff-25 |
| Skew within each domain | 0.6 ns | rx_clk 0.484, tx_clk 0.545, hclk 0.366 ns | rx_clk 0.483, tx_clk 0.574, hclk 0.368 ns | route-18, revb-20 (flow/checks/clock_skew.py) |
| Port registers near the mean clock arrival | 500 ps | worst 0.220 ns | worst 0.218 ns | signoff-24, signoff-25 |
| Hold buffers | under 8% of cell area | 1.14% | 1.28% | route-18, revb-20 (flow/checks/hold_area.py) |
| Utilization | 52% | 52.57% | 52.76% | route-18, revb-20 (flow/checks/utilization.py) |
| Outline | 2:1 die, 5.16 to 5.30 mm2 | 3,250.80 x 1,625.40 um, aspect 2.0000, 5.284 mm2 | same | route-18, revb-20 |
| Pin sides | AHB-Lite and scan north, rx west, tx east | met | met | route-18, revb-20 |
| Static IR drop | 3% on each rail | VDD 0.180%, VSS 0.224% (2.69 mV) | VDD 0.180%, VSS 0.224% (2.69 mV) | signoff-24, signoff-25 |
| Power at typical, workload | under 150 mW planned | 97.43 mW | 97.75 mW | signoff-24, signoff-25 |
| DRC, LVS, routing, antennas | clean | pass (DRC 3,808 s, LVS 1,008 s) | pass (DRC 3,816 s, LVS 1,048 s) | signoff-24, signoff-25 |
| Antenna ratios of the GDS, strict copy of the kit's deck | 200 cumulative (the kit's rule) | pass, 0 of 31 rules failed | pass, 0 of 31 rules failed | metal-09, revb-20 (flow/checks/antenna_strict.py, record antenna-strict) |
| Equivalence with the synthesized netlist of the RTL | proved | proved | proved | signoff-24, signoff-25 |
| Base layers, placement, pins unchanged by the metal ECO | frozen | 9 of 9 items, 0 changes | | signoff-24 |
| Scan shift through all 8 chains | passes | 7,732 flops, 0 bits wrong | not run (same flops and chains) | metal-09 (flow/checks/scan_shift.py) |
| No unknown control output after reset | passes | 68 samples of 7 outputs | not run (same logic) | metal-09 (flow/checks/reset_outputs.py) |
| No cell whose outputs drive nothing | none | 0 of 73,269, 1,318 unused spares exempt | 0 of 73,913, the same spares exempt | metal-09, revb-20 (flow/checks/unloaded_cells.py) |
| Spare cells | within 150 um (gates) and 300 um (flops), at most 2% | 135.9 and 271.3 um, 1.76% | the same spares | route-18, metal-09, revb-20 (flow/checks/spare_cells.py) |
| ECO size | at most 1,500 cells added or resized, no other cell moved over 10 um | | 707 changes (540 buffers, 104 delay cells, 63 diodes); largest move of another cell 0 um | revb-20 (flow/checks/revb_changes.py) |
| Revision B's exposure on revision A | | 432 pins over 1.0 ns (route-10: 376) | | revb-20 (start) |
| Cells after synthesis | about 33,000 planned | 53,326 (mended netlist) | same netlist | signoff-24 |
| Line and branch coverage | 90% | 99.78% of lines, 98.68% of branches | same RTL | signoff-24 |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% of 30, 75% of 20 | same RTL | signoff-24, signoff-25 |

Earlier layouts stay recorded in runs/: route-17, metal-08 and revb-19 (the trial of the
third make's inputs, byte for byte its layouts, not signed off), route-15, metal-07 and
revb-18 (the second make of release 1.2, commit 9bcf3ea, judged by signoff-22, signoff-23,
release-a-08 and release-b-08), route-13, metal-05 and revb-15 (the first make of
release 1.2, commit 62b5980, judged by signoff-17, signoff-18, release-a-07 and release-b-07),
route-10 and revb-10 (release 1.1, commit 3d64ce7,
judged by signoff-13, signoff-14, release-a-06 and release-b-06), route-08 and revb-08 (release 1.0, commit c1825ca,
judged by signoff-11, signoff-12, release-a-05 and release-b-05), route-07 and revb-07
(commit 4388a98), and route-04 and revb-04 (commit 509f0fe). Release 1.0 still builds from its
own commit, as does release 1.1 from its commit.

## What is not signed off

- Only func and shift are constrained and signed off. Capture cycles (scan_en low with
  test_mode high) are not a mode of their own.
- The static IR drop is measured at the feed points of an assumed chip grid (integration
  notes, section Supply).
- Release 1.1 and the first two makes of release 1.2 have the crossing fault that the
  held-word mend removes (Status, record bench-mend). Release 1.1 was signed off with it.
- Nine mutants survive the mutant check. The bench's handover run was added for them and
  catches none, and each line below says why the ports cannot tell it apart.
- The run link_reset catches the crossing fault in 5 of its 22 resets, by chance of phase,
  and the register unit bench's hresetn case models the crossing from the RTL's sender and
  receiver with the bench's own copy registers and no metastability (record bench-mend).
  The unit case runs in `make unit` (in CI), not in the sign-off.
- The layouts of release 1.2's first make (route-13, metal-05, revb-15) break the kit's
  cumulative antenna limit of 200 at Metal3 on 14 SRAM input nets (ratios 209.5 to 276.1),
  which the sign-off's check_antennas and the kit's deck both pass. The own check
  antenna_strict, a stricter copy of the kit's deck, finds them; the flow since commit e93e6ae
  repairs them, and the layouts of the makes at 9bcf3ea and of the third make pass it
  (record antenna-strict).
  Release 1.1's revision A, rebuilt from its commit (route-16), fails it too (6 of 31 rules,
  48 markers at Metal3), although signoff-13 passed its antenna check; the nets were not
  listed. Release 1.1's revision B was not checked.
- The pg.v read-back checks the supply connections of the netlist, not the layout. LVS
  compares the layout with the logical netlist.

## Surviving mutants

The mutant check of signoff-13 catches 26 of the 30 mutants drawn over the whole design and
15 of the 20 in control logic, as in every sign-off run since signoff-03, and a repeat of the
check on the same sources leaves the same nine. Its proof decided none of them. They are
named here by place and change, because their numbers in mutants.csv move between runs.

On the CR-1 RTL (two runs of `make mutants`, record bench-cr1, and signoff-17, signoff-18,
signoff-22 and signoff-23) the check caught 25 of 30 and 15 of 20. The same nine survived,
and the command's proof left mutant 10 (kr_cell_queue.sv:235, 'write_gray_seen == '0' stuck
at 1 in u_queue_v1.read_clear) undecided at ABC's limit of 8 time frames, so both levels
held a 'tool:' row in signoff/pending. On the RTL with the held-word mend the command proves
mutant 10 equivalent again and catches 26 of 30 and 15 of 20, with the same nine survivors
(record bench-mend, signoff-24 and signoff-25), so signoff/pending is empty. Each survivor
passes every run of the bench, link_reset among them. The mutant cannot change an output,
because a flush's acknowledge and the write pointer at zero pass equal two-stage
synchronizers from the same rx_clk edge, and the own check `make mutant-proof` (in CI)
proves it equal to the original by PDR in 1.6 s as well (record mutant-proof).

Since release 1.1 the bench has the run test=handover with seed 1. It plays the
workload case with tx_clk 400 ppm slow and hclk 400 ppm fast, six rx resets at random points
of frames 1 to 15, tx resets, tx_clk stops (some with a tx reset that begins while the clock
is stopped), hresetn pulses of under one to three hclk cycles, CTRL writes that change
TUNNEL_EN[4] and TX_HOLD, and counter and STATUS reads at random points. It checks the cells
east for order and content, the CTRL read-back and its reset value in the first cycle after
hresetn, STATUS against steady reset pins, the read bound on RX_FRAMES and TX_FRAMES, that
frames decided under a settled TX_HOLD carry idle cells only, that tunnel 4 cells decided
under a settled TUNNEL_EN[4] of 0 never leave, that every cell of the quiet frames 18 to 23
leaves east, and that accepted, full, flushed and disabled cells add up per tunnel to the
cells of the frames taken since the last rx reset. The nine survivors pass this run with
seeds 1 to 6 (each against release 1.0's mutated design of the check), as well as the
eleven other runs.

An assertion on an inner invariant (when the RS delay buffer may write, what the Chien search
reads in its first cycle, where a codeword starts) cannot stand in for a test here. The
sign-off's bench may not refer to signals inside the design, and the mutant check mutates
the RTL as Yosys reads it, without its assertions.

| Place | Change | Test tried | Why the ports do not show it |
|---|---|---|---|
| kr_rs_decoder.sv:61, u_rs_decoder.delay_write | stuck at 1 | test=handover, seeds 1 to 6, six rx resets at random points of a frame in each | Between codewords the delay buffer writes word 0 of the next write slot. The next codeword's first pair overwrites that word before the slot is read, and the slot being read is never the write slot. |
| kr_rs_chien.sv:54, u_rs_decoder.u_chien.lambda_term | not reset | test=handover, seeds 1 to 6, six rx resets at random points of a frame in each | Every Chien search loads the terms from the key equation in its first cycle, and only the cycles of a search use them. |
| kr_regs_send.sv:34, load of u_ahb_regs.u_tx_ctrl_send | reloads before the acknowledge falls | test=handover, seeds 1 to 6, with tx resets, tx_clk stops, tx resets that begin while tx_clk is stopped and CTRL writes at 400 ppm offsets | The sender then also reloads while the tx side still holds its acknowledge, which happens only in or just after a tx reset or a tx_clk stop. Each reload holds a whole CTRL value, so the tx copy still takes only written values within the bounds of the interface document, and only the moment of its first take after the reset or the stop moves. The interface document leaves that moment free within its bound. |
| kr_clock_gate.sv:16, SCE of u_ahb_regs.u_tx_ctrl_send.u_data_gate | stuck at 1 | test=handover, seeds 1 to 6, with CTRL writes that change TX_HOLD at random points of the hand-over | The held word then follows CTRL in every hclk cycle, so the tx copy can take a newer CTRL value one hand-over early. The interface document leaves that order free until its bound. In shift mode SCE is high anyway. |
| kr_cell_queue.sv:252, read_gray of u_queue_e1 | clear condition stuck at 1 | test=handover, seeds 1 to 6, with rx and tx resets, tx resets during a tx_clk stop and the per-tunnel cell sums | The read side then publishes its cleared pointer as soon as it raises its flush level, not when it clears. The write side has cleared on the flush level by then and takes no cell until the flush ends, and it starts one rx_clk cycle earlier. One cell at the end of a flush is then counted in CELLS_IN and sent instead of counted as flushed. The sums still add up, and the interface document gives no time for the end of a flush. |
| kr_cell_queue.sv:252, read_gray of u_queue_e0 | clear condition inverted | as for u_queue_e1 | As for u_queue_e1. |
| kr_sync2.sv:13, u_ahb_regs.u_tx_shadows.u_take.u_req_sync.stage1 | not reset | test=handover, seeds 1 to 6, with hresetn pulses of under one to three hclk cycles against tx resets and tx_clk stops, and the read bound on TX_FRAMES | The synchronizer then leaves hresetn with the request level that it sampled during the reset rather than a cleared one, so the first tx snapshot after hresetn can arrive one hclk cycle earlier, within the read bound. A snapshot that was crossing when hresetn began is still not taken. |
| kr_cell_queue.sv:244, READ_RUN term of u_queue_c.avail_next | stuck at 1 | test=handover, seeds 1 to 6, with tx resets and tx_clk stops against six rx resets, and a tx reset that begins while tx_clk is stopped | Outside READ_RUN the flag is held low by the tx reset, by the flush level, which the read side raises at the first tx_clk edge of a reset, or by the acknowledge. When a wait for the acknowledge ends, the queue has just been emptied. |
| kr_deinterleaver.sv:242, u_deinterleaver.issue_cw_first | stuck at 0 | test=handover, seeds 1 to 6, with rx resets at random points of a frame, each released just before a strobe | The RS decoder and the demultiplexer also count pairs and bytes from reset. Every frame hands over 8 x 128 pairs, or 38 cells, so the counts stand at a codeword and a cell start whenever the flag would be set. |

In the handover run the three register mutants change only when a CTRL value or a snapshot
arrives, and the two queue mutants change only whether one cell at the end of a flush is
counted as flushed or taken. Both are free in the interface document, so the bench checks
neither, and checks the bounds, orders and sums around them instead.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, version 1.6d),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert`,
Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`. The Murphi model needs `rumur`
(Debian package), which `make murphi` installs when it is missing.

## Test command

    make ci

`.ci/run` installs what it needs and runs `make ci`: the model's self-checks and a check that
the committed vectors match their generator, the unit benches, `signoff run --only
lock,design,bench`, the mutants and coverage, the own proof of mutant 10 (`make
mutant-proof`, with its failing case, kept beside the command's proof), and beside them the flow to global placement
with its floorplan check and `signoff run --early` on the placed database. It ends with a
line "N passed, M failed".

Other targets:

| Target | What it does |
|---|---|
| `make model` | model self-checks and the Murphi model of the queue flush (outside CI) |
| `make cases` | writes tests/cases from the model's generator |
| `make unit` | the unit benches under tests/unit |
| `make bench`, `make mutants` | the sign-off command's bench, and its mutant and coverage checks |
| `make mutant-proof` | own proof that mutant 10 of the sign-off's draw equals kr_cell_queue (which the command's proof now decides too), and a mutant that must fail the same proof |
| `make flow-place`, `make flow-check` | the flow to global placement and its floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make flow-gds` | the base: every stage to the routed, repaired and filled layout and its GDS, with two ECO rounds on the routed database, the SRAM clock stage and a third ECO round |
| `make metal-gds`, `make metal-checks` | revision A: change CR-1 and the held-word mend on the base's spare cells in metal (patch written and compared with eco/metal.patch, scratch routing of the patch's nets, splice, GDS, final report), and its own checks of spares, unloaded cells, scan shift, four-state reset and antenna ratios by the strict copy of the kit's deck |
| `make flow-backend-checks` | the base's own checks of skew, hold-buffer area, utilization, outline and pin sides, scan shift, four-state reset, spare cells and unloaded cells |
| `make revb` | revision B: the ECO on revision A's finished database, to its GDS |
| `make signoff-a`, `make signoff-b` | one revision's sign-off run and own checks (hours, outside CI); `make -k -j4 signoff-a signoff-b` runs both in one make |
| `make release` | `signoff run --release` on both revisions |
| `make signoff` | both revisions to their GDS, both sign-off runs, every own check and both release runs; `make -k -j4 signoff SIGNOFF_RECORD=--record` from an empty folder took 2 h 57 min (10,609 s) at commit 3d64ce7 (record release-1.1), at release 1.2's make at 9bcf3ea 3 h 22 min (12,140 s), 1 h 26 min of it the base, and at its third make 2 h 9 min (7,769 s) after a base of 1 h 36 min built beforehand in the same folder (record release-1.2) |
| `make integration-figures` | the outline, pins, first cells, supply straps and back-channel wire of both finished layouts, as the integration notes give them |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty of func and shift modes at three corners, netlists, SPEF, SDC), each read back, pg.v with its supply pins |
| `make antenna-check-cases` | the strict antenna check on four generated one-gate layouts and on a deck that its substitutions miss, and the kit's deck on the layout that only the strict copy fails |
| `make power-sources` | writes the IR-drop feed points of signoff/kerrera_rdp.power.toml from the final database |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top kerrera_rdp |
| tb/ | top-level testbench kerrera_rdp_tb |
| tests/unit/ | unit benches of the decoder, RS decoder, queues, transmit path and registers |
| tests/cases/ | vectors written by model/gen_cases.py, and bad inputs of the own checks |
| model/ | Python reference model and the Murphi model of the queue flush |
| constraints/ | SDC for the func and shift modes of revision A |
| eco/ | revision B's SDCs and ECO settings, and revision A's metal patch (metal.patch) |
| flow/ | Yosys and OpenROAD scripts, one a stage, and our own checks |
| signoff/ | sign-off configurations of both revisions, locked limits and open items |
| doc/ | specification, interface, design review table, integration notes |
| runs/ | run table and records |
