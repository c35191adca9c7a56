#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(rb"\s*- (\S+)")
ROUTING = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}


def fail(message):
    print(f"SPLICE: {message}")
    sys.exit(1)


# Net entries of a DEF's NETS section, by name, as (first line, last line) indices.
def read_nets(path):
    with open(path, "rb") as file:
        lines = file.read().splitlines(keepends=True)
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rb"NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith(b"END NETS"):
            end = index
            break
    if start is None or end is None:
        fail(f"{path} has no NETS section")

    entries = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            fail(f"{path}:{index + 1}: no net entry: {lines[index].decode(errors='replace').rstrip()}")
        name = match.group(1).decode()
        first = index
        while not lines[index].rstrip().endswith(b";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {name} has no closing semicolon")
        if name in entries:
            fail(f"{path}: net {name} appears twice")
        entries[name] = (first, index)
        index += 1
    return lines, entries


# Pins and routing of an entry: the (instance, pin) pairs ahead of the first option, and whether
# a ROUTED, FIXED or COVER statement follows.
def describe(lines, span):
    words = b" ".join(lines[span[0]:span[1] + 1]).split()[2:]
    pins = []
    index = 0
    while index < len(words) and words[index] == b"(":
        if index + 3 >= len(words) or words[index + 3] != b")":
            fail(f"unreadable pin list in {b' '.join(words[:12]).decode()}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    routed = any(words[i] == b"+" and words[i + 1] in ROUTING for i in range(len(words) - 1))
    return sorted(pins), routed


parser = argparse.ArgumentParser(description="Puts the routed patch nets into the patched DEF.")
parser.add_argument("patched", help="DEF with the patch applied and the patch nets unrouted")
parser.add_argument("routed", help="DEF of the scratch session that routed the patch nets")
parser.add_argument("nets", help="patch nets, one a line")
parser.add_argument("output", help="final DEF")
args = parser.parse_args()

with open(args.nets) as file:
    patch_nets = [line.strip() for line in file if line.strip()]
if not patch_nets:
    fail(f"{args.nets} names no net")

patched_lines, patched_entries = read_nets(args.patched)
routed_lines, routed_entries = read_nets(args.routed)

# CHECK EACH PATCH NET
replacements = {}
routed_count = 0
for name in patch_nets:
    if name not in patched_entries:
        fail(f"patch net {name} is missing from {args.patched}")
    if name not in routed_entries:
        fail(f"patch net {name} is missing from {args.routed}")
    old_pins, old_routed = describe(patched_lines, patched_entries[name])
    new_pins, new_routed = describe(routed_lines, routed_entries[name])
    if old_routed:
        fail(f"patch net {name} still has wires in {args.patched}")
    if old_pins != new_pins:
        fail(f"patch net {name} has other pins in {args.routed}")
    if len(new_pins) > 1 and not new_routed:
        fail(f"patch net {name} is unrouted in {args.routed}")
    routed_count += new_routed
    first, last = routed_entries[name]
    replacements[patched_entries[name][0]] = (patched_entries[name][1], routed_lines[first:last + 1])

# WRITE
with open(args.output, "wb") as out:
    index = 0
    while index < len(patched_lines):
        if index in replacements:
            last, entry = replacements[index]
            out.writelines(entry)
            index = last + 1
        else:
            out.write(patched_lines[index])
            index += 1

print(f"SPLICE: {len(patch_nets)} patch nets, {routed_count} routed, "
      f"{len(patch_nets) - routed_count} with fewer than two pins left unrouted, written to {args.output}")
