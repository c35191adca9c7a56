"""Port table of the integration notes from the Liberty models' harness figures of one revision."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")

GROUPS = {
    "func": [
        ("rx_symbols, rx_valid, rx_frame", "input", r"rx_(symbols|valid|frame)\b"),
        ("bc_in_data, bc_in_valid, bc_in_last", "input", r"bc_in_"),
        ("AHB-Lite inputs", "input", r"h(sel|addr|trans|write|size|ready|wdata)\b"),
        ("tx_symbols, tx_valid, tx_frame", "output", r"tx_(symbols|valid|frame)\b"),
        ("bc_out_data, bc_out_valid, bc_out_last", "output", r"bc_out_"),
        ("hrdata, hreadyout, hresp, irq", "output", r"(hrdata|hreadyout|hresp|irq)\b"),
    ],
    "shift": [
        ("scan_in, chains 0 to 4 (rx_clk)", "input", r"scan_in\[[0-4]\]"),
        ("scan_in, chains 5 and 6 (tx_clk)", "input", r"scan_in\[[56]\]"),
        ("scan_in, chain 7 (hclk)", "input", r"scan_in\[7\]"),
        ("scan_out, chains 0 to 4 (rx_clk)", "output", r"scan_out\[[0-4]\]"),
        ("scan_out, chains 5 and 6 (tx_clk)", "output", r"scan_out\[[56]\]"),
        ("scan_out, chain 7 (hclk)", "output", r"scan_out\[7\]"),
    ],
}


def read_ports(path):
    figures = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        figures.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def cell(figures, direction, pattern):
    chosen = [figure for figure in figures if figure[0] == direction and re.match(pattern, figure[1])]
    if not chosen:
        raise ValueError(f"no {direction} matches {pattern}")
    if direction == "input":
        setup = max(value for *_, kind, value in chosen if kind == "setup")
        hold = max(value for *_, kind, value in chosen if kind == "hold")
        return f"{setup:.3f}, {hold:.3f} ns"
    earliest = min(value for *_, kind, value in chosen if kind == "min")
    latest = max(value for *_, kind, value in chosen if kind == "max")
    return f"{earliest:.3f} to {latest:.3f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("readback", type=Path, help="a revision's readback folder of make views")
    parser.add_argument("--mode", choices=GROUPS, required=True)
    args = parser.parse_args()
    try:
        figures = {corner: read_ports(args.readback / f"harness_{args.mode}_{corner}.ports") for corner in CORNERS}
        rows = []
        for label, direction, pattern in GROUPS[args.mode]:
            kind = "setup, hold" if direction == "input" else "clock to output"
            rows.append((label, kind, [cell(figures[corner], direction, pattern) for corner in CORNERS]))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    for label, kind, cells in rows:
        print(f"   * - {label}")
        print(f"     - {kind}")
        for text in cells:
            print(f"     - {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
