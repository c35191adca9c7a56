import fnmatch
import os
import re
import subprocess
import sys

import odb

database, picture = sys.argv[1], sys.argv[2]
fenced = os.environ["FLOORPLAN_FENCE"].split()
width = 1600

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = round(die.dy() * scale)


def rect(box, fill, stroke="none", opacity=1.0):
    x = (box.xMin() - die.xMin()) * scale
    y = (die.yMax() - box.yMax()) * scale
    across = max((box.xMax() - box.xMin()) * scale, 0.6)
    up = max((box.yMax() - box.yMin()) * scale, 0.6)
    return (f'<rect x="{x:.1f}" y="{y:.1f}" width="{across:.1f}" height="{up:.1f}" '
            f'fill="{fill}" stroke="{stroke}" fill-opacity="{opacity}"/>')


shapes = [f'<rect width="{width}" height="{height}" fill="white"/>', rect(block.getCoreArea(), "#f4f5f7", "#9aa4b1")]

# CELLS
# Fill is left out: on the finished layout it is two thirds of the shapes, and the SVG renderer's time
# grows with about the square of their number.
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("sg13g2_fill"):
        continue
    colour = "#e8a33d" if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in fenced) else "#3d6fb6"
    shapes.append(rect(inst.getBBox(), colour, opacity=0.8))

# SPARE CLUSTERS
# Drawn larger than they are, green, and magenta where a spare gate or flop drives a load (the tie
# cells always do).
clusters = {}
for inst in block.getInsts():
    match = re.match(r"(spare_\d+)_", inst.getName())
    if not match:
        continue
    box = inst.getBBox()
    used = not inst.getMaster().getName().startswith("sg13g2_tie") and any(
        term.isOutputSignal() and term.getNet() is not None
               and any(other.isInputSignal() for other in term.getNet().getITerms())
               for term in inst.getITerms())
    x, y, was_used = clusters.get(match.group(1), ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, False))
    clusters[match.group(1)] = (x, y, was_used or used)
marker = 12 * block.getDbUnitsPerMicron()
for x, y, used in clusters.values():
    shapes.append(rect(odb.Rect(int(x - marker), int(y - marker), int(x + marker), int(y + marker)),
                       "#c2185b" if used else "#2e9d4f", "#1b1b1b"))

# SRAMS
labels = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    shapes.append(rect(box, "#c8ccd2", "#4a4f57"))
    name = next((part for part in inst.getName().split(".") if part.startswith(("u_queue", "u_dint", "u_ilv", "u_rs_delay"))), inst.getName())
    x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale
    y = (die.yMax() - (box.yMin() + box.yMax()) / 2) * scale
    labels.append(f'<text x="{x:.0f}" y="{y:.0f}" font-size="16" font-family="DejaVu Sans" text-anchor="middle">{name} {inst.getOrient()}</text>')

# SUPPLY STRAPS
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for piece in wire.getWires():
            if not piece.isVia() and piece.getTechLayer().getName() in ("Metal5", "TopMetal1"):
                colour = "#c94f4f" if piece.getTechLayer().getName() == "TopMetal1" else "#6f9be0"
                shapes.append(rect(piece, colour, opacity=0.35))

# DECODER FENCE
for region in block.getRegions():
    for box in region.getBoundaries():
        shapes.append(rect(box, "#e8a33d", "#c07a10", opacity=0.0))

# PINS
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() != "TopMetal1":
                grown = odb.Rect(box.xMin() - 2000, box.yMin() - 2000, box.xMax() + 2000, box.yMax() + 2000)
                shapes.append(rect(grown, "#2fb35a"))

svg = picture.replace(".png", ".svg")
with open(svg, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">\n')
    out.write("\n".join(shapes + labels))
    out.write("\n</svg>\n")
subprocess.run(["convert", svg, picture], check=True)
