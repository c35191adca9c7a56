import os
import re
import subprocess
import sys
from pathlib import Path

SRAM_MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
CONTROL_OUTPUTS = ("tx_valid", "tx_frame", "bc_out_valid", "bc_out_last", "hreadyout", "hresp", "irq")
RESET_CYCLES = 8
AFTER_CYCLES = 64


def ports(netlist, top):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M).start()
    body = text[start:text.index("endmodule", start)]
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[0-9]+:[0-9]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return found


def testbench(top, declared):
    missing = [name for name in CONTROL_OUTPUTS if name not in declared]
    if missing:
        raise SystemExit(f"FAIL {top} has no port {', '.join(missing)}")
    zero = "'0"
    held = {"hready": "1'b1", "rx_rst_n": "reset_n", "tx_rst_n": "reset_n", "hresetn": "reset_n"}
    connections = []
    for name, (direction, width) in declared.items():
        if name in ("rx_clk", "tx_clk", "hclk"):
            connections.append(f".{name}({name})")
        elif name in CONTROL_OUTPUTS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, zero)})")
        else:
            connections.append(f".{name}()")
    wires = "\n".join(f"  wire {name};" for name in CONTROL_OUTPUTS)
    watched = "(^{" + ", ".join(CONTROL_OUTPUTS) + "}) === 1'bx"
    shown = ", ".join(CONTROL_OUTPUTS)
    return f"""`timescale 1ns/10ps
module reset_outputs_tb;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic hclk = 1'b0;
  logic reset_n = 1'b0;
  int unknown = 0;
  int checked = 0;
{wires}

  {top} dut ({", ".join(connections)});

  always #4.165 rx_clk = ~rx_clk;
  always #4.1 tx_clk = ~tx_clk;
  always #8.333 hclk = ~hclk;

  // Every control output is sampled on each hclk edge from the third cycle of reset on.
  always @(negedge hclk) begin
    if ($time > 50) begin
      checked++;
      if ({watched}) begin
        unknown++;
        if (unknown <= 10) $display("X at %0t ns: {shown} = %b %b %b %b %b %b %b", $time, {shown});
      end
    end
  end

  initial begin
    repeat ({RESET_CYCLES}) @(posedge hclk);
    reset_n = 1'b1;
    repeat ({AFTER_CYCLES}) @(posedge hclk);
    $display("%s %0d samples of {len(CONTROL_OUTPUTS)} control outputs, %0d with an unknown value",
             (unknown == 0 && checked > 0) ? "PASS" : "FAIL", checked, unknown);
    $finish;
  end
endmodule
"""


def main(netlist_name):
    netlist = Path(netlist_name)
    if not netlist.is_file():
        print(f"FAIL {netlist}: missing")
        return 1
    top = os.environ.get("TOP", "kerrera_rdp")
    work = netlist.parent / "checks" / "reset_outputs"
    work.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # The cells' functions come from the slow Liberty, whose flops update by non-blocking assignment.
    # The kit's own models use primitives that change with the clock tree's buffers and lose bits.
    cells = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.environ['KIT_LIB_SLOW']}; write_verilog -noattr {cells}"],
                   check=True)
    sram = Path(os.environ["SRAM_DIR"]) / "verilog"
    models = [cells, Path("tb/models/sg13g2_slgcp_1.sv"), sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [sram / f"{macro}.v" for macro in SRAM_MACROS]

    bench = work / "reset_outputs_tb.sv"
    bench.write_text(testbench(top, ports(netlist, top)))

    # BUILD AND RUN
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-I{sram}", "-s", "reset_outputs_tb",
                            "-o", str(work / "reset_outputs.vvp"), str(bench), str(netlist)] + [str(model) for model in models],
                           capture_output=True, text=True)
    if build.returncode:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print("FAIL the reset bench did not build")
        return 1
    run = subprocess.run(["vvp", "-n", str(work / "reset_outputs.vvp")], capture_output=True, text=True, timeout=1800)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL", "X at"))]
    print("\n".join(lines))
    failed = not lines or not lines[-1].startswith("PASS") or run.returncode
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("FAIL give the netlist")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
