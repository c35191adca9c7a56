# Kerrera-RDP

Kerrera-RDP is the HDBaseT-Automotive link repeater datapath of a video tunneling chip, on
IHP SG13G2 at 120 MHz. It decodes the trellis-coded PAM-16 stream from the west port with two
radix-4 Viterbi decoders, corrects it with RS(255,247), sorts the tunnel cells into six queues
that cross from rx_clk to tx_clk, and encodes them again onto the east port at four symbols,
12 bits, per cycle. A 130-bit back-channel bus crosses the block from east to west in two
register stages. An AHB-Lite slave on hclk holds control, status and counters. The block is
built flat with the kit's standard cells and eleven two-port SRAMs.

![Placed design](runs/flow-06-depth24.png)

The picture shows the placed design of run flow-06-depth24: the three SRAM strips, the
decoders' fence at the west end of the rx channel (orange), and the tx channel under the
north strip.

## Status

The RTL, the reference model, the testbench and the flow through placement and repair are
in place. The design is placed on the planned floorplan and meets the trial netlist's setup
targets at the slow corner before the clock tree. Scan stitching, clock trees and global
routing have been run on an earlier placement at SURVIVOR_DEPTH 32. Global route has no
overflow but misses setup by 2.81 ns, because nets whose cells lie on both sides of an SRAM
strip detour through the middle gap. Detailed routing, GDS and the full sign-off have not
been run, so the design is not signed off. The four-state reset check of the netlist fails:
tx_valid and tx_frame go unknown after reset release.

The design came out larger than planned: 51,714 cells after synthesis against about
33,000, and 0.99 mm2 of standard cells after repair against 0.6 to 0.85 mm2. The core is
therefore 3,183 um wide rather than 2,870 to 3,030 um. The outline is fixed at RTL freeze.

## Targets

Figures are from the run named in the last column (records in runs/). "Placed" figures use
placement parasitics and ideal clocks at the slow corner (1.08 V, 125 C) with 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 12 bits per rx_clk cycle | 12.0 | bench run workload (signoff bench) |
| rx_clk setup WNS, placed | no worse than -0.42 ns | -0.01 ns | flow-06-depth24 |
| tx_clk setup WNS, placed | no worse than -0.42 ns | +0.09 ns | flow-06-depth24 |
| hclk setup WNS, placed | no worse than -0.83 ns | +1.51 ns | flow-06-depth24 |
| Add-compare-select loop slack, placed | met after routing | +0.003 ns (0 failing) | flow-06-depth24 |
| Cells after synthesis | about 33,000 | 51,714 at SURVIVOR_DEPTH 24, 53,383 at 32 | flow-06-depth24, flow-05-fence-bm |
| SURVIVOR_DEPTH | even, 24 to 48, nearest 33,000 cells | 24 | flow-06-depth24 |
| Standard-cell area after repair | 0.6 to 0.85 mm2 planned | 0.991 mm2 | flow-06-depth24 |
| Outline | 2:1 at 52% | core 3,182.88 x 1,591.38 um, 50% after repair | flow-06-depth24 |
| Pin sides, macro strips, layers | plan's floorplan | floorplan check passes | flow-06-depth24 |
| Skew within each domain | 0.6 ns | rx_clk 0.42, tx_clk 0.55, hclk 0.11 ns (depth-32 placement) | backend-01-clock-tree |
| Hold buffers | under 8% of cell area | 0.82% after the tree (depth-32 placement) | backend-01-clock-tree |
| Setup after global route | met | -2.81 ns, no overflow (depth-32 placement) | backend-02-strip-crossings |
| Transition, IR drop, DRC, LVS, power | see specification | not measured yet | |
| Line and branch coverage | 90% | 99.6% and 98.9% | signoff coverage (commit b422cfe) |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 15 of 20 | signoff mutants (commit b422cfe) |

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, version 1.6d),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the IHP SG13G2 PDK in `$PDK_ROOT`. The Murphi model needs `rumur` (Debian package), which
`make murphi` installs when it is missing.

## Test command

    make ci

`.ci/run` installs what it needs and runs `make ci`: the model's self-checks and a check that
the committed vectors match their generator, the unit benches, `signoff run --only
lock,design,bench`, the mutants and coverage, the flow through repair with its floorplan check, and `signoff
run --early` on the repaired database. It ends with a line "N passed, M failed".

Other targets:

| Target | What it does |
|---|---|
| `make model` | model self-checks and the Murphi model of the queue flush (outside CI) |
| `make cases` | writes tests/cases from the model's generator |
| `make unit` | the unit benches under tests/unit |
| `make bench`, `make mutants` | the sign-off command's bench, and its mutant and coverage checks |
| `make flow-repair`, `make flow-check` | the flow through repair and its floorplan check |
| `make early` | `signoff run --early` on the repaired database |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top kerrera_rdp |
| tb/ | top-level testbench kerrera_rdp_tb |
| tests/unit/ | unit benches of the decoder, RS decoder, queues, transmit path and registers |
| tests/cases/ | vectors written by model/gen_cases.py |
| model/ | Python reference model and the Murphi model of the queue flush |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one a stage, and our own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review table, integration notes |
| runs/ | run table and records |

Figures in this file come from the runs named in the table. The RTL is that of commit
b422cfe; the synthesized netlist of flow-06-depth24 is the same, since the later RTL change
touched only assertions, which synthesis leaves out.
