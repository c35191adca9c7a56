# Kerrera-RDP

Kerrera-RDP is the HDBaseT-Automotive link repeater datapath of a video tunneling chip, on
IHP SG13G2 at 120 MHz. It decodes the trellis-coded PAM-16 stream from the west port with two
radix-4 Viterbi decoders, corrects it with RS(255,247), sorts the tunnel cells into six queues
that cross from rx_clk to tx_clk, and encodes them again onto the east port at four symbols,
12 bits, per cycle. A 130-bit back-channel bus crosses the block from east to west in two
register stages. An AHB-Lite slave on hclk holds control, status and counters. The block is
built flat with the kit's standard cells and eleven two-port SRAMs.

![Placed design](runs/backend-05-channels.png)

The picture shows the repaired placement of run backend-05-channels, which signoff-02
judges once routed: the three SRAM strips, the decoders (orange) at the west end of the
rx channel, the tx channel under the north strip, and the middle gap through which every
wire between the channels passes. The routed and filled layout is in runs/route-01.png.

## Status

The block is routed, and the full sign-off has run on it in both modes at the slow,
typical and fast corners, with power and static IR drop. It is not signed off. Run
signoff-01 judged the routed layout before the ECO stage and completed every check, DRC
included. Run signoff-02 judged the layout of the committed flow, after the ECO stage, and
completed every check but DRC, which was still running when this file was written. Its
verdict on those checks is open: every miss is listed in signoff/pending. The misses are
setup in the add-compare-select loop of u_viterbi_b (-0.605 ns), one scan-input hold path
(-0.09 ns), slew on 31 pins of the same decoder, 172 ports without a buffer, 23 antenna
violations and one clock pin 4 ps over the slew limit at the typical corner. DRC, LVS,
routing, equivalence, the RTL comparison, crossings, the bench on the final netlist, power
and IR drop pass. The records in runs/ give the causes.

The RTL is frozen at commit e8b1cbe. Any later RTL change needs a reason from a report, a
review or a failing test.

The design came out larger than planned: 52,525 cells after synthesis against about
33,000, and 1.141 mm2 of standard cells after routing (without fill) against 0.6 to 0.85
mm2. At 52% utilization a 2:1 core for that area is 3,213.12 x 1,606.50 um, and the die
3,233.28 x 1,629.18 um (5.27 mm2). The layout of signoff-02 still has the core that the
flow derived from the synthesized netlist, 3,198.24 x 1,598.94 um, at 52.4%.

## Targets

Figures are from the run named in the last column (records in runs/). Sign-off timing uses
extracted parasitics with 12% more or less capacitance at the slow and fast corners, and
5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 12 bits per rx_clk cycle | 12.0 | signoff-02 (bench) |
| Setup, func, slow corner | met | -0.605 ns, 181 endpoints, all in the add-compare-select loop | signoff-02 |
| Hold, both modes, all corners | met | -0.09 ns, 1 to 3 endpoints (scan_in[0] to one scan input) | signoff-02 |
| Transition | 1.5 ns | 1.85 ns on 31 pins in u_viterbi_b | signoff-02 |
| Clock-pin slew at typical | 150 ps | 154 ps on one pin | signoff-02 |
| Skew within each domain | 0.6 ns | rx_clk 0.49, tx_clk 0.48, hclk 0.44 ns after the tree; rx_clk 0.63 ns routed (flow's extraction) | backend-05-channels, signoff-02 |
| Port registers near the mean clock arrival | 500 ps | met | signoff-02 (clocks) |
| Hold buffers | under 8% of cell area | 1.37% | signoff-02 (flow/checks/hold_area.py) |
| Utilization | 52% | 52.44% | signoff-02 (flow/checks/utilization.py) |
| Outline | 2:1 | core 3,198.24 x 1,598.94 um | signoff-02 |
| Pin sides | AHB-Lite and scan north, rx west, tx east | met | signoff-02 (flow/checks/utilization.py) |
| Static IR drop | 3% | 0.12% VDD, 0.20% VSS | signoff-01 |
| Power at typical, workload | under 150 mW planned | 94.7 mW | signoff-01 |
| DRC, LVS, routing | clean | DRC passes (signoff-01, not finished in signoff-02); LVS and routing pass | signoff-01, signoff-02 |
| Antenna | no violation | 23 nets | signoff-02 |
| Scan shift through all 8 chains | passes | passes | signoff-02 (flow/checks/scan_shift.py) |
| No unknown control output after reset | passes | passes | signoff-02 (flow/checks/reset_outputs.py) |
| Cells after synthesis | about 33,000 | 52,525 at SURVIVOR_DEPTH 24 | signoff-02 |
| Standard-cell area after routing | 0.6 to 0.85 mm2 planned | 1.141 mm2 | signoff-02 |
| Line and branch coverage | 90% | 99.8% and 98.5% | signoff-02 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 | signoff-02 |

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
| `make flow-gds` | every stage to the routed, repaired and filled layout and its GDS |
| `make flow-backend-checks` | the flow's own checks of skew, hold-buffer area, utilization, outline and pin sides, scan shift and four-state reset |
| `make signoff` | rebuilds every stage to the GDS, then runs the full sign-off and the own checks (hours, outside CI) |
| `make power-sources` | writes the IR-drop feed points of signoff/kerrera_rdp.power.toml from the final database |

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

Figures in this file come from the runs named in the table. Run signoff-02 judged the layout
of the committed flow, whose ECO stage ran with 4 router threads where the flow's default is
8. Run signoff-01 judged the same routed layout before the ECO stage, and runs/signoff.csv
holds its figures.
