#!/usr/bin/env python3
"""Writes the flow's run-time copy of an SRAM's LEF, with each input pin's gate area scaled so that
OpenROAD's antenna checker also allows for the macro's own metal on the pin's net.

The SRAM LEFs give each input pin ANTENNAGATEAREA g and the area P of the metal inside the macro
between the pin and its gates (ANTENNAPARTIALMETALAREA, per layer). OpenROAD's check_antennas and
repair_antennas divide only the routed metal R by g, so a net passes them at R/g just under 200
while the drawn net has (R + P)/g, up to 276 on route-13 (record antenna-strict). With the gate area
written as g' = g * (1 - P/(g * 200)), R/g' < 200 holds only where (R + P)/g < 200, so the flow's
repair protects these pins for the ratio that the layout has. The copy is written into the build
folder; the kit's file is never changed. Pins without ANTENNAGATEAREA or without partial metal are
copied as they stand.

Usage: sram_antenna_lef.py KIT.lef OUT.lef [--limit 200]
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    out = []
    pin = None
    partial = 0.0
    pins_scaled = 0
    worst = (0.0, "")
    # first pass: the partial metal of each pin
    partials = {}
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
            partials[pin] = 0.0
            continue
        if pin and re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
            pin = None
            continue
        area = re.match(r"\s*ANTENNAPARTIALMETALAREA\s+([\d.]+)\s+LAYER\s+\S+\s*;", line)
        if pin and area:
            partials[pin] += float(area.group(1))
    # second pass: scale each gate area
    pin = None
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        elif pin and re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
            pin = None
        gate = re.match(r"(\s*ANTENNAGATEAREA\s+)([\d.]+)(\s+LAYER\s+\S+\s*;.*)$", line)
        if pin and gate and partials.get(pin, 0.0) > 0.0:
            area = float(gate.group(2))
            inner = partials[pin] / area
            factor = 1.0 - inner / args.limit
            if factor <= 0.05:
                sys.exit(f"{pin}: the macro's own metal gives a ratio of {inner:.1f}, too near {args.limit}")
            line = f"{gate.group(1)}{area * factor:.5f}{gate.group(3)}"
            pins_scaled += 1
            worst = max(worst, (inner, pin))
        out.append(line)
    if pins_scaled == 0:
        sys.exit(f"{args.lef}: no input pin with a gate area and partial metal; the LEF is not as expected")
    with open(args.out, "w") as handle:
        handle.write("# Written by flow/scripts/sram_antenna_lef.py from the kit's LEF: gate areas scaled for\n")
        handle.write("# the macro's own metal on each pin's net. Do not edit.\n")
        handle.write("\n".join(out))
    print(f"{args.out}: {pins_scaled} gate areas scaled, largest own ratio {worst[0]:.1f} at {worst[1]}")


if __name__ == "__main__":
    main()
