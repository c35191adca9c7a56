import os
import re
import subprocess
import sys
from pathlib import Path

SRAM_MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
SHIFT_PERIOD_NS = 40
EXTRA_CYCLES = 200


def ports(netlist, top):
    # Directions and widths of the top module's ports, from the netlist's declarations.
    text = netlist.read_text()
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M).start()
    body = text[start:text.index("endmodule", start)]
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[0-9]+:[0-9]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return found


def testbench(top, declared, lengths):
    cycles = max(lengths) + EXTRA_CYCLES
    zero = "'0"
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rx_rst_n": "1'b1", "tx_rst_n": "1'b1", "hresetn": "1'b1"}
    connections = []
    for name, (direction, width) in declared.items():
        if name in ("rx_clk", "tx_clk", "hclk"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, zero)})")
        else:
            connections.append(f".{name}()")
    length_list = ", ".join(str(length) for length in lengths)
    return f"""module scan_shift_tb;
  localparam int CHAINS = {len(lengths)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];

  {top} dut ({", ".join(connections)});

  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'hACE1_0000 + 32'(k * 7919 + 1);
      compared[k] = 0;
      wrong[k] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {{lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]}};
        scan_in[k] = lfsr[k][0];
        history[k][cycle] = lfsr[k][0];
      end
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k] - 1) begin
          compared[k]++;
          if (scan_out[k] !== history[k][cycle - LENGTH[k] + 1]) wrong[k]++;
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("%s chain %0d: %0d flops, %0d bits compared, %0d wrong",
               (wrong[k] == 0 && compared[k] > 0) ? "PASS" : "FAIL", k, LENGTH[k], compared[k], wrong[k]);
    end
    $finish;
  end
endmodule
"""


def main(netlist_name, chains_name):
    netlist, chains = Path(netlist_name), Path(chains_name)
    for path in (netlist, chains):
        if not path.is_file():
            print(f"FAIL {path}: missing")
            return 1
    lengths = {}
    for line in chains.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[fields.index("length") + 1])
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        print(f"FAIL {chains}: no chains listed")
        return 1
    top = os.environ.get("TOP", "kerrera_rdp")
    work = netlist.parent / "checks" / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # Verilator takes the cells' functions from the slow Liberty, which leaves out the clock gate.
    cells = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.environ['KIT_LIB_SLOW']}; write_verilog -noattr {cells}"],
                   check=True)
    sram = Path(os.environ["SRAM_DIR"]) / "verilog"
    models = [cells, Path("tb/models/sg13g2_slgcp_1.sv"), sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [sram / f"{macro}.v" for macro in SRAM_MACROS]

    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(top, ports(netlist, top), [lengths[k] for k in sorted(lengths)]))

    # BUILD AND RUN
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               f"-I{sram}", "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-j", "4",
               "-CFLAGS", "-O1", "-o", "scan_shift", str(bench), str(netlist)] + [str(model) for model in models]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print("FAIL the scan bench did not build")
        return 1
    run = subprocess.run([str(work / "obj" / "scan_shift")], capture_output=True, text=True, timeout=1800)
    results = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    print("\n".join(results))
    failed = len(results) != len(lengths) or any(line.startswith("FAIL") for line in results) or run.returncode
    print(f"{'FAIL' if failed else 'PASS'} scan shift through {len(lengths)} chains of {sum(lengths.values())} flops")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("FAIL give the netlist and the chain report")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
