import bisect
import fnmatch
import os
import re
import sys
from pathlib import Path

import odb

# STRIPS
# Patterns of the SRAM instances, west to east, with the orientation of each strip.
STRIPS = {
    "north": (["*u_queue_e1*", "*u_ilv_bank0*", "*u_ilv_bank1*"], "R0"),
    "middle": (["*u_queue_v0*", "*u_queue_v1*", "*u_queue_v2*", "*u_queue_e0*"], "R0"),
    "south": (["*u_dint_bank0*", "*u_dint_bank1*", "*u_rs_delay*", "*u_queue_c*"], "MX"),
}

# PIN SIDES
WEST_RX = ["rx_clk", "rx_rst_n", "rx_symbols*", "rx_valid", "rx_frame"]
WEST_TX = ["bc_out_*"]
EAST_TX = ["tx_clk", "tx_rst_n", "tx_symbols*", "tx_valid", "tx_frame", "bc_in_*"]
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# OUTLINE
# The 2:1 rectangle of the specification is the die. The core sits inside it with margins that the
# row grid rounds, so its aspect is only reported.
OUTLINE_ASPECT = 2.0
OUTLINE_TOLERANCE = 0.001


def settings():
    values = {}
    for line in Path("flow/config.mk").read_text().splitlines():
        found = re.match(r"^([A-Z_]+)\s*\??=\s*(.*)$", line)
        if found:
            values[found[1]] = found[2].strip()
    values.update({name: os.environ[name] for name in values if name in os.environ})
    return values


class Verdict:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failed += not good

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def main(path):
    config = settings()
    verdict = Verdict()
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    halo = round(float(config["FLOORPLAN_MACRO_HALO"]) * dbu)

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]

    # UTILIZATION AND OUTLINE
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = sum(map(area, instances)) / core_area
    target = float(config["FLOORPLAN_UTILIZATION"])
    verdict.check("utilization", target - 0.08 <= utilization <= target + 0.02,
                  f"{utilization:.3f} of the core, planned {target} after the clock tree and repair")
    die = box(block.getDieArea())
    die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    aspect = die_width / die_height
    verdict.check("outline", abs(aspect / OUTLINE_ASPECT - 1) <= OUTLINE_TOLERANCE,
                  f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.4f} against {OUTLINE_ASPECT:g} within {OUTLINE_TOLERANCE:.1%}, "
                  f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.4f}")

    # MACROS
    placed = {}
    for strip, (patterns, orient) in STRIPS.items():
        row = []
        for pattern in patterns:
            found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
            verdict.check(f"macro {pattern}", len(found) == 1, f"{len(found)} instances match")
            if len(found) != 1:
                continue
            inst = found[0]
            verdict.check(f"orientation {pattern}", inst.getOrient() == orient and inst.isFixed(),
                          f"{inst.getOrient()} {inst.getPlacementStatus()}, {strip} strip wants {orient} and fixed")
            row.append(inst)
            placed[inst.getName()] = strip
        boxes = [box(inst.getBBox()) for inst in row]
        west_to_east = all(left[2] <= right[0] for left, right in zip(boxes, boxes[1:]))
        verdict.check(f"{strip} strip order", west_to_east, " ".join(pattern.strip("*") for pattern in patterns))
        if strip == "north":
            verdict.check("north strip edge", all(core[3] - b[3] < 0.5 * dbu for b in boxes), "flush with the core's north edge")
        if strip == "south":
            verdict.check("south strip edge", all(b[1] - core[1] < 0.5 * dbu for b in boxes), "flush with the core's south edge")
        if strip == "middle" and len(boxes) == 4:
            gap = (boxes[2][0] - boxes[1][2]) / dbu
            verdict.check("middle gap", gap >= float(config["FLOORPLAN_MIDDLE_GAP"]), f"{gap:.1f} um between V1 and V2")
    strays = [inst.getName() for inst in macros if inst.getName() not in placed]
    verdict.check("every macro in a strip", not strays, ", ".join(strays) or f"{len(macros)} SRAMs")
    inside = all(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] and b[3] <= core[3]
                 for b in (box(inst.getBBox()) for inst in macros))
    verdict.check("macros inside the core", inside, "every SRAM lies within the core")

    # KEEP-OUTS
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (box(inst.getBBox()) for inst in macros)]
    intruders = [inst.getName() for inst in cells if any(overlaps(box(inst.getBBox()), zone) for zone in zones)]
    verdict.check("keep-outs", not intruders,
                  f"{len(intruders)} cells within {config['FLOORPLAN_MACRO_HALO']} um of an SRAM" + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    verdict.check("cells placed", not unplaced, f"{len(unplaced)} unplaced")

    # SRAM OUTPUT FLOPS
    # Every DOUT drives one flop, placed in front of its pin just beyond the halo.
    far = []
    for macro in macros:
        origin = macro.getBBox()
        for term in macro.getITerms():
            if not term.isOutputSignal() or term.getNet() is None:
                continue
            loads = [load for load in term.getNet().getITerms() if load.getInst().getName() != macro.getName()]
            if not loads:
                continue
            pin = term.getMTerm().getMPins()[0].getGeometry()[0]
            pin_x = origin.xMin() + (pin.xMin() + pin.xMax()) // 2
            pin_y = origin.yMin() if macro.getOrient() == "R0" else origin.yMax()
            flop = loads[0].getInst()
            place = flop.getBBox()
            distance = abs((place.xMin() + place.xMax()) // 2 - pin_x) + abs((place.yMin() + place.yMax()) // 2 - pin_y)
            if len(loads) != 1 or not flop.getMaster().getName().startswith("sg13g2_sdf") or distance > halo + 60 * dbu:
                far.append(f"{macro.getName()}/{term.getMTerm().getName()}")
    verdict.check("sram output flops", not far, f"{len(far)} DOUT pins without their own flop within {config['FLOORPLAN_MACRO_HALO']} + 60 um"
                  + (f", such as {far[0]}" if far else ""))

    # ECO ROOM
    # A later fix is legalized within 10 um, so a cell needs a gap wide enough for a buffer close by in its row.
    reach, need = 10 * dbu, 4 * block.getRows()[0].getSite().getWidth()
    segments = {}
    for row in block.getRows():
        bounds = row.getBBox()
        segments.setdefault(bounds.yMin(), []).append((bounds.xMin(), bounds.xMax()))
    taken = {}
    for inst in cells:
        bounds = inst.getBBox()
        taken.setdefault(bounds.yMin(), []).append((bounds.xMin(), bounds.xMax()))
    gaps = {}
    for y, spans in segments.items():
        used = sorted(taken.get(y, []))
        found = []
        for start, end in spans:
            cursor = start
            for left, right in used:
                if right <= start or left >= end:
                    continue
                if left > cursor:
                    found.append((cursor, left))
                cursor = max(cursor, right)
            if end > cursor:
                found.append((cursor, end))
        gaps[y] = sorted(found)
    cramped = 0
    for inst in cells:
        bounds = inst.getBBox()
        row_gaps = gaps.get(bounds.yMin(), [])
        low, high = bounds.xMin() - reach, bounds.xMax() + reach
        index = max(bisect.bisect_left(row_gaps, (low, low)) - 1, 0)
        roomy = False
        for left, right in row_gaps[index:]:
            if left >= high:
                break
            if min(right, high) - max(left, low) >= need:
                roomy = True
                break
        cramped += not roomy
    share = 1 - cramped / max(len(cells), 1)
    verdict.note("eco room", f"{share:.2%} of the cells have a free gap of four sites within 10 um in their row")

    # DECODER FENCE
    regions = [region for region in block.getRegions() if region.getName() == "decoders"]
    if regions:
        area_box = box(regions[0].getBoundaries()[0])
        members = [inst for inst in cells if matches(inst.getName(), config["FLOORPLAN_FENCE"].split())]
        outside = [inst.getName() for inst in members if not overlaps(box(inst.getBBox()), area_box)]
        verdict.check("decoder fence", bool(members) and not outside, f"{len(members)} fenced cells, {len(outside)} outside the fence")
    else:
        verdict.check("decoder fence", False, "no region named decoders")

    # PINS
    by_strip = {strip: [box(inst.getBBox()) for inst in macros if placed.get(inst.getName()) == strip] for strip in STRIPS}
    south_top = max(b[3] for b in by_strip["south"])
    middle_bottom = min(b[1] for b in by_strip["middle"])
    middle_top = max(b[3] for b in by_strip["middle"])
    north_bottom = min(b[1] for b in by_strip["north"])
    north = sorted(by_strip["north"])
    window = (north[0][2], north[1][0])
    wrong = []
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(shape.getTechLayer().getName(), box(shape)) for pin in term.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            wrong.append(f"{name} has no pin")
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
        if matches(name, WEST_RX):
            good = x1 == die[0] and south_top <= y1 and y2 <= middle_bottom
        elif matches(name, WEST_TX):
            good = x1 == die[0] and middle_top <= y1 and y2 <= north_bottom
        elif matches(name, EAST_TX):
            good = x2 == die[2] and middle_top <= y1 and y2 <= north_bottom
        else:
            good = y2 == die[3] and window[0] <= x1 and x2 <= window[1]
        if not good:
            wrong.append(f"{name} at {x1 / dbu:.1f}, {y1 / dbu:.1f}")
    verdict.check("pin sides", not wrong, "; ".join(wrong[:5]) or "rx and bc_out west, tx and bc_in east, the rest north above the window")

    # SUPPLY PINS AND LAYERS
    for net_name in ("VDD", "VSS"):
        term = block.findBTerm(net_name)
        layers = {shape.getTechLayer().getName() for pin in term.getBPins() for shape in pin.getBoxes()} if term else set()
        verdict.check(f"{net_name} pins", layers == {"TopMetal1"}, ", ".join(sorted(layers)) or "no block pin")
    topmost = {wire_box.getTechLayer().getName() for net in block.getNets() for wire in net.getSWires()
               for wire_box in wire.getWires() if not wire_box.isVia()}
    verdict.check("grid layers", "TopMetal2" not in topmost, ", ".join(sorted(topmost)))
    tech = db.getTech()
    top_layer = block.getMaxRoutingLayer()
    name = tech.findRoutingLayer(top_layer).getName() if top_layer > 0 else "unset"
    verdict.check("routing layers", name == "Metal5", f"signals routed up to {name}")

    # SCAN
    flops = [inst for inst in cells if inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df"))]

    # Spare flops stay off the chains: a spare's every input is held by a tie cell of the spares.
    def tied_spare(inst):
        if not re.match(r"spare_\d+_", inst.getName()):
            return False
        for term in inst.getITerms():
            if not term.isInputSignal() and term.getSigType() != "CLOCK":
                continue
            net = term.getNet()
            drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
            if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("sg13g2_tie") \
                    or not re.match(r"spare_\d+_", drivers[0].getName()):
                return False
        return True

    spares = {inst.getName() for inst in flops if tied_spare(inst)}
    flops = [inst for inst in flops if inst.getName() not in spares]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    verdict.check("scan flops", not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain, "
                  f"{len(spares)} spare flops with every input tied")
    enable = block.findBTerm("scan_en").getNet().getName()
    sources = {}

    def source(net):
        # The net that feeds a chain of buffers.
        if net is None:
            return None
        if net.getName() not in sources:
            driver = [term for term in net.getITerms() if term.isOutputSignal()]
            cell = driver[0].getInst() if driver else None
            if cell and cell.getMaster().getName().startswith("sg13g2_buf"):
                sources[net.getName()] = source(cell.findITerm("A").getNet())
            else:
                sources[net.getName()] = net.getName()
        return sources[net.getName()]

    loose = [inst.getName() for inst in flops if source(inst.findITerm("SCE").getNet()) != enable]
    verdict.check("scan enable", not loose, f"{len(loose)} scan flops not fed by scan_en")
    plan_file = Path(path).parent / "3_scan_chains.txt"
    chains = []
    if plan_file.exists():
        chains = [line.split() for line in plan_file.read_text().splitlines() if line.startswith("chain ")]
    clocks = [fields[3] for fields in chains]
    lengths = [int(fields[9]) for fields in chains]
    ports = all(block.findBTerm(fields[5]) and block.findBTerm(fields[7]) for fields in chains)
    verdict.check("scan chains", len(chains) == int(config["SCAN_CHAINS"]) and ports and sum(lengths) == len(flops),
                  f"{len(chains)} chains of {' '.join(f'{c}:{n}' for c, n in zip(clocks, lengths))}")

    print(f"{'FAIL' if verdict.failed else 'PASS'} {verdict.failed} of the checks failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
