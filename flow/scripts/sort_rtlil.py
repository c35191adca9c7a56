# Part of the synthesis stage (flow/synth.tcl).
"""Rewrites an RTLIL file with each module's wires and cells sorted by name, and its connections
sorted by text, so that a pass whose output order follows memory addresses (splitnets) leaves the
same file in every run. Attribute lines stay with the object that follows them."""
import sys


def sort_module(lines):
    """lines: the body of one module, without its 'module' and 'end' lines."""
    wires, memories, cells, connects = [], [], [], []
    pending = []
    i = 0
    while i < len(lines):
        line = lines[i]
        word = line.split()[0]
        if word == "attribute":
            pending.append(line)
            i += 1
            continue
        if word == "wire":
            wires.append((line.split()[-1], pending + [line]))
            i += 1
        elif word == "memory":
            memories.append((line.split()[-1], pending + [line]))
            i += 1
        elif word == "connect":
            connects.append((line, pending + [line]))
            i += 1
        elif word == "cell":
            block = pending + [line]
            i += 1
            while lines[i].strip() != "end":
                block.append(lines[i])
                i += 1
            block.append(lines[i])
            i += 1
            cells.append((line.split()[2], block))
        else:
            raise SystemExit(f"sort_rtlil: unknown line in a module: {line.rstrip()}")
        pending = []
    if pending:
        raise SystemExit("sort_rtlil: attribute lines at the end of a module")
    out = []
    for group in (wires, memories, cells, connects):
        for _, block in sorted(group, key=lambda item: item[0]):
            out.extend(block)
    return out


def main(path):
    with open(path) as handle:
        lines = handle.readlines()
    out, body, inside = [], [], False
    for line in lines:
        if not inside:
            out.append(line)
            if line.startswith("module "):
                inside, body = True, []
        elif line.startswith("end"):
            out.extend(sort_module(body))
            out.append(line)
            inside = False
        else:
            body.append(line)
    if inside:
        raise SystemExit("sort_rtlil: a module has no end")
    if sorted(out) != sorted(lines):
        raise SystemExit("sort_rtlil: the lines changed")
    with open(path, "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    main(sys.argv[1])
