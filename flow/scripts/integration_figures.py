# Measures the figures of the integration notes on a routed database: outline, SRAM strips and
# channels, signal pins by edge and layer, the first cell inside each pin, the TopMetal1 supply
# straps and the wire of the back-channel bus segments.
# Run with: openroad -python -no_splash flow/scripts/integration_figures.py ODB OUT
# It stops with an error, and writes no report, when a section finds nothing to measure.
import re
import sys
from collections import Counter

import odb

if len(sys.argv) != 3:
    sys.exit("usage: integration_figures.py ODB OUT")
ODB, OUT = sys.argv[1], sys.argv[2]

db = odb.dbDatabase.create()
if odb.read_db(db, ODB) is None:
    sys.exit(f"FAIL: cannot read {ODB}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []


def um(value):
    return value / dbu


def fail(text):
    """Prints what was measured so far and stops without writing the report."""
    print("\n".join(lines), file=sys.stderr)
    sys.exit(f"FAIL: {text}")


def width(box):
    """x extent of a dbBox, which has no dx()."""
    return box.xMax() - box.xMin()


def height(box):
    return box.yMax() - box.yMin()


# OUTLINE
die = block.getDieArea()
core = block.getCoreArea()
lines.append(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, aspect {die.dx() / die.dy():.4f}")
lines.append(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um from ({um(core.xMin()):.2f}, {um(core.yMin()):.2f})")

# SRAM STRIPS: macros whose rows overlap in y form one strip
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail("no macro in the database")
strips = []
for inst in sorted(macros, key=lambda i: i.getBBox().yMin()):
    box = inst.getBBox()
    for strip in strips:
        if box.yMin() < strip["y1"] and box.yMax() > strip["y0"]:
            strip["y0"] = min(strip["y0"], box.yMin())
            strip["y1"] = max(strip["y1"], box.yMax())
            strip["boxes"].append(box)
            break
    else:
        strips.append({"y0": box.yMin(), "y1": box.yMax(), "boxes": [box]})
for index, strip in enumerate(strips):
    boxes = sorted(strip["boxes"], key=lambda b: b.xMin())
    gaps = []
    for left, right in zip(boxes, boxes[1:]):
        if right.xMin() - left.xMax() > 20 * dbu:
            gaps.append(f"{um(left.xMax()):.2f} to {um(right.xMin()):.2f}")
    lines.append(f"strip {index} y {um(strip['y0']):.2f} to {um(strip['y1']):.2f}, x {um(boxes[0].xMin()):.2f} to "
                 f"{um(boxes[-1].xMax()):.2f}, {len(boxes)} SRAMs, gaps over 20 um at x: {', '.join(gaps) or 'none'}")
for lower, upper in zip(strips, strips[1:]):
    lines.append(f"channel between strips, y {um(lower['y1']):.2f} to {um(upper['y0']):.2f}, "
                 f"{um(upper['y0'] - lower['y1']):.2f} um high")

# PINS: each bus by edge and layer, with the range of pin centres along the edge
groups = {}
pin_sizes = set()
signal_terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
if not signal_terms:
    fail("no signal pin")
for term in signal_terms:
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        fail(f"pin {term.getName()} has {len(boxes)} shapes")
    box = boxes[0]
    cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    edge = min(distances, key=distances.get)
    if distances[edge] != 0:
        fail(f"pin {term.getName()} is {um(distances[edge]):.2f} um inside the {edge} edge")
    along = cy if edge in ("west", "east") else cx
    bus = re.sub(r"\[\d+\]$", "", term.getName())
    key = (edge, box.getTechLayer().getName(), bus)
    groups.setdefault(key, []).append(along)
    pin_sizes.add((box.getTechLayer().getName(), um(width(box)), um(height(box))))
for (edge, layer, bus), alongs in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
    lines.append(f"pins {edge} {layer} {bus} {len(alongs)} centres {um(min(alongs)):.2f} to {um(max(alongs)):.2f}")
for layer, pin_w, pin_h in sorted(pin_sizes):
    lines.append(f"pin shape {layer} {pin_w:.2f} x {pin_h:.2f} um")
lines.append(f"signal pins {len(signal_terms)}")

# FIRST CELL INSIDE EACH PIN
first = {}
for term in signal_terms:
    net = term.getNet()
    masters = Counter(iterm.getInst().getMaster().getName() for iterm in net.getITerms()) if net else Counter()
    masters.pop("sg13g2_antennanp", None)
    key = " + ".join(f"{count} x {name}" for name, count in sorted(masters.items()))
    first.setdefault(key or "none", []).append(term.getName())
for masters, names in sorted(first.items(), key=lambda item: -len(item[1])):
    shown = ", ".join(sorted(names)[:6]) + (", ..." if len(names) > 6 else "")
    lines.append(f"first cell {masters}: {len(names)} pins ({shown})")

# SUPPLY STRAPS ON TOPMETAL1
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal1" and height(box) > width(box):
                straps.append(box)
    if not straps:
        fail(f"no TopMetal1 strap on {name}")
    centres = sorted((box.xMin() + box.xMax()) / 2 for box in straps)
    pitches = sorted({round(um(b - a), 2) for a, b in zip(centres, centres[1:])})
    widths = sorted({round(um(width(box)), 2) for box in straps})
    lines.append(f"straps {name} TopMetal1 {len(straps)} centres x {um(centres[0]):.2f} to {um(centres[-1]):.2f}, "
                 f"widths {widths}, pitches {pitches}")


# BACK-CHANNEL BUS: nets from the bc_in pins to the first register stage, between the stages, and
# from the second stage to the bc_out pins, through buffers and delay cells only
def single_input_stage(inst):
    """The output iterm of a one-input combinational cell, or None."""
    master = inst.getMaster()
    if master.isSequential():
        return None
    inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"]
    outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inst.findITerm(outputs[0].getName())


def trace(start_nets):
    """Follows each net through one-input cells to register D pins and output ports."""
    nets, flops, ports, others = set(), set(), set(), set()
    todo = list(start_nets)
    while todo:
        net = todo.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for term in net.getBTerms():
            if term.getIoType() == "OUTPUT":
                ports.add(term.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName() == "sg13g2_antennanp":
                continue
            if master.isSequential():
                if iterm.getMTerm().getName() == "D":
                    flops.add(inst.getName())
                continue
            output = single_input_stage(inst)
            if output is None or output.getNet() is None:
                others.add(f"{inst.getName()} ({master.getName()}.{iterm.getMTerm().getName()})")
                continue
            todo.append(output.getNet())
    return nets, flops, ports, others


def wire_by_layer(net_names):
    """Wire length by layer, and the nets that only a driver joins, which have no wire."""
    lengths, unloaded = {}, []
    for name in sorted(net_names):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None and len(net.getITerms()) + len(net.getBTerms()) == 1:
            unloaded.append(name)
            continue
        if wire is None:
            fail(f"net {name} has no routed wire")
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                length = max(box.getDX(), box.getDY()) - min(box.getDX(), box.getDY())
                layer = shape.layer.getName()
                lengths[layer] = lengths.get(layer, 0) + length
    return lengths, unloaded


def q_nets(flop_names):
    nets = []
    for name in flop_names:
        for iterm in block.findInst(name).getITerms():
            if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
                nets.append(iterm.getNet())
    return nets


bc_in = [term.getNet() for term in signal_terms if term.getName().startswith("bc_in_")]
segments = []
nets1, stage1, _, others1 = trace(bc_in)
nets2, stage2, _, others2 = trace(q_nets(stage1))
nets3, _, ports3, others3 = trace(q_nets(stage2))
# A second-stage output also feeds the scan chain through the next flop's scan input, which the
# trace does not follow; the third segment ends at the bc_out pins.
if len(bc_in) != 130 or len(stage1) != 130 or len(stage2) != 130:
    fail(f"back-channel trace: {len(bc_in)} bc_in pins, {len(stage1)} first-stage and {len(stage2)} second-stage flops")
bc_out = {name for name in ports3 if name.startswith("bc_out_")}
if len(bc_out) != 130:
    fail(f"back-channel trace reached {len(bc_out)} bc_out pins")
for name, nets, others in (("bc_in pins to stage 1", nets1, others1), ("stage 1 to stage 2", nets2, others2),
                           ("stage 2 to bc_out pins", nets3, others3)):
    lengths, unloaded = wire_by_layer(nets)
    total = sum(lengths.values())
    if total == 0:
        fail(f"segment {name} has no wire")
    shares = ", ".join(f"{layer} {100 * value / total:.0f}%" for layer, value in sorted(lengths.items()))
    lines.append(f"bc segment {name}: {len(nets)} nets, {um(total) / 1000:.1f} mm, {shares}; "
                 f"{len(others)} other loads not followed; nets without a load: {', '.join(unloaded) or 'none'}")
xs = sorted(block.findInst(name).getBBox().xMin() for name in stage1 | stage2)
lines.append(f"bc stages x {um(xs[0]):.0f} to {um(xs[-1]):.0f} um")

with open(OUT, "w") as out:
    out.write(f"# integration figures of {ODB}, written by flow/scripts/integration_figures.py\n")
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
