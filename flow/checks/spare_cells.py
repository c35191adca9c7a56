import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

GATES = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_nor2_1", "sg13g2_nor3_1", "sg13g2_a21oi_1",
         "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_buf_1")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
DIODE = "sg13g2_antennanp"
FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfbbp_1")
KINDS = GATES + TIES + (DIODE,) + FLOPS
GATE_REACH = 150.0
FLOP_REACH = 300.0
AREA_SHARE_LIMIT = 0.02
TIE_FANOUT = 8
SCAN_PINS = ("SCD", "SCE")
HIGH_PINS = ("SET_B",)
SHOWN = 20

NAME = re.compile(r"(spare_\d+)_(\S+)$")
END = re.compile(r"# end (\d+) lines$")


class Spare:
    def __init__(self, master, x, y, area):
        self.master = master
        self.x = x
        self.y = y
        self.area = area
        self.inputs = {}
        self.outputs = {}
        self.used = False


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{path}:{line_number}: '{text}' is no number") from None
    if not math.isfinite(value):
        raise ValueError(f"{path}:{line_number}: '{text}' is no number")
    return value


def count(text, path, line_number):
    if not text.isdigit():
        raise ValueError(f"{path}:{line_number}: '{text}' is no count")
    return int(text)


def read_listing(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# spare cells of "):
        raise ValueError(f"{path}: no heading")
    end = END.match(lines[-1]) if len(lines) > 1 else None
    if not end:
        raise ValueError(f"{path}: no closing count, so the listing is cut")
    if int(end.group(1)) != len(lines) - 2:
        raise ValueError(f"{path}: {len(lines) - 2} lines where the listing closes on {end.group(1)}")

    area = None
    cells = []
    spares = {}
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        what = fields[0] if fields else ""
        if what == "area" and len(fields) == 2 and area is None:
            area = number(fields[1], path, line_number)
        elif what == "cell" and len(fields) == 4:
            cells.append((fields[1], number(fields[2], path, line_number), number(fields[3], path, line_number)))
        elif what == "spare" and len(fields) == 6 and fields[1] not in spares:
            values = [number(field, path, line_number) for field in fields[3:]]
            spares[fields[1]] = Spare(fields[2], *values)
        elif what == "input" and len(fields) >= 6 and len(fields) % 2 == 0 and fields[1] in spares \
                and fields[5] in ("clock", "signal"):
            drivers = list(zip(fields[6::2], fields[7::2]))
            spares[fields[1]].inputs[fields[2]] = (fields[3], count(fields[4], path, line_number), fields[5], drivers)
        elif what == "output" and len(fields) == 6 and fields[1] in spares:
            loads = count(fields[4], path, line_number)
            spares[fields[1]].outputs[fields[2]] = (fields[3], loads, count(fields[5], path, line_number))
        else:
            raise ValueError(f"{path}:{line_number}: unreadable line '{line}'")
    if area is None or area <= 0:
        raise ValueError(f"{path}: no standard-cell area")
    if not cells:
        raise ValueError(f"{path}: no standard cells")
    for name, spare in spares.items():
        if not spare.inputs and not spare.outputs:
            raise ValueError(f"{path}: spare {name} has no pins")
    return area, cells, spares


def read_names(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise ValueError(f"{path}: unreadable line '{line}'")
        names.add(name)
    return names


def cluster(name):
    match = NAME.match(name)
    return match.group(1) if match else None


def is_tie(master):
    return master in TIES


def is_spare_tie(driver, driver_master, name, spares):
    return is_tie(driver_master) and driver in spares and spares[driver].master == driver_master \
        and cluster(driver) == cluster(name)


def expected_name(name, master):
    match = NAME.match(name)
    if not match or not master.startswith("sg13g2_"):
        return False
    kind = master[len("sg13g2_"):]
    if is_tie(master):
        return re.fullmatch(rf"{kind}_\d+", match.group(2)) is not None
    return match.group(2) == kind


# A spare is used once an input is driven by logic or a port, or an output has a load. Tie cells
# always drive the spare inputs of their cluster, so they count as used when their net has any other load.
def mark_used(spares):
    spare_loads = defaultdict(int)
    for spare in spares.values():
        for net, _, _, _ in spare.inputs.values():
            spare_loads[net] += 1
    for spare in spares.values():
        if is_tie(spare.master):
            spare.used = any(loads > spare_loads[net] for net, loads, _ in spare.outputs.values())
            continue
        driven = any(drivers and not all(is_tie(master) for _, master in drivers)
                     for _, _, _, drivers in spare.inputs.values())
        loaded = any(loads for _, loads, _ in spare.outputs.values())
        spare.used = driven or loaded


# Nearest spare of one kind for every cell, searched on a grid of square buckets ring by ring.
def worst_reach(cells, points, bucket=100.0):
    grid = defaultdict(list)
    for x, y in points:
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    left = min(key[0] for key in grid)
    right = max(key[0] for key in grid)
    bottom = min(key[1] for key in grid)
    top = max(key[1] for key in grid)
    worst = (-1.0, None)
    for name, x, y in cells:
        column = int(x // bucket)
        row = int(y // bucket)
        best = math.inf
        ring = 0
        while best > (ring - 1) * bucket:
            if column - ring < left and column + ring > right and row - ring < bottom and row + ring > top:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for spare_x, spare_y in grid.get((i, j), ()):
                        best = min(best, math.hypot(spare_x - x, spare_y - y))
            ring += 1
        if best > worst[0]:
            worst = (best, name)
    return worst


def plural(amount, noun):
    return f"{amount} {noun}" if amount == 1 else f"{amount} {noun}s"


def report(good, item, text, problems):
    for problem in problems[:SHOWN]:
        print(f"FAIL {item}: {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL {item}: {len(problems) - SHOWN} more")
    print(f"{'PASS' if good else 'FAIL'} {item}: {text}")
    return good


def main(arguments):
    path = arguments.listing
    for given in (path, arguments.used):
        if given is not None and not Path(given).exists():
            print(f"FAIL {given}: missing")
            return 1
    try:
        area, cells, spares = read_listing(path)
        used_names = read_names(arguments.used) if arguments.used else set()
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    mark_used(spares)
    results = []

    # KINDS
    by_kind = defaultdict(list)
    for name, spare in sorted(spares.items()):
        by_kind[spare.master].append(name)
    for kind in KINDS:
        names = by_kind.get(kind, [])
        used = sum(1 for name in names if spares[name].used)
        print(f"spares {kind}: {len(names)}, {used} used")
    problems = [f"no spare {kind}" for kind in KINDS if not by_kind.get(kind)]
    problems += [f"{name} is a {spare.master}, no kind of the plan" for name, spare in sorted(spares.items())
                 if spare.master not in KINDS]
    problems += [f"{name} is a {spare.master}, which its name does not say" for name, spare in sorted(spares.items())
                 if spare.master in KINDS and not expected_name(name, spare.master)]
    clusters = {cluster(name) for name in spares}
    results.append(report(not problems, "spare kinds",
                          f"{len(spares)} spares in {len(clusters)} clusters, "
                          f"{sum(1 for kind in KINDS if by_kind.get(kind))} of the {len(KINDS)} kinds", problems))

    # AREA
    spare_area = sum(spare.area for spare in spares.values())
    share = spare_area / area
    results.append(report(share <= AREA_SHARE_LIMIT, "spare area",
                          f"{spare_area:.0f} um2, {share:.2%} of {area:.0f} um2 of standard cells, "
                          f"limit {AREA_SHARE_LIMIT:.0%}", []))

    # REACH
    for kind in KINDS:
        points = [(spares[name].x, spares[name].y) for name in by_kind.get(kind, [])]
        limit = FLOP_REACH if kind in FLOPS else GATE_REACH
        if not points:
            results.append(report(False, f"reach {kind}", f"no spare, limit {limit:.0f} um", []))
            continue
        distance, name = worst_reach(cells, points)
        results.append(report(distance <= limit, f"reach {kind}",
                              f"{distance:.1f} um from {name}, limit {limit:.0f} um", []))

    # INPUTS
    # The tie, open-output and flop rules hold for every spare that the used list does not name, so a
    # spare connected by mistake fails here with its pin as well as in the used spares.
    kept = [name for name in sorted(spares) if name not in used_names]
    problems = []
    tie_loads = 0
    for name, spare in sorted(spares.items()):
        if is_tie(spare.master):
            for pin, (net, loads, _) in sorted(spare.outputs.items()):
                tie_loads = max(tie_loads, loads)
                if loads > TIE_FANOUT:
                    problems.append(f"{name} {pin} drives {plural(loads, 'load')} on {net}")
        for pin, (net, _, _, drivers) in sorted(spare.inputs.items()):
            if net == "-":
                problems.append(f"{name} {pin} has no net")
            elif not drivers:
                problems.append(f"{name} {pin} is on {net}, which nothing drives")
            elif len(drivers) > 1:
                problems.append(f"{name} {pin} is on {net}, which {len(drivers)} cells drive")
            elif name not in used_names and not is_spare_tie(*drivers[0], name, spares):
                problems.append(f"{name} {pin} is on {net} from {drivers[0][0]} ({drivers[0][1]}), "
                                f"no tie cell of {cluster(name)}")
    results.append(report(not problems, "spare inputs",
                          f"every input of {len(kept)} spares outside the used list on a tie cell of its cluster, "
                          f"tie nets at most {tie_loads} loads, limit {TIE_FANOUT}", problems))

    # OUTPUTS
    problems = []
    open_spares = []
    for name in kept:
        spare = spares[name]
        connected = [(pin, net, loads, pins) for pin, (net, loads, pins) in sorted(spare.outputs.items())
                  if net != "-" and pins != 1]
        if spare.outputs and not connected and not spare.used:
            open_spares.append(name)
        if is_tie(spare.master):
            continue
        for pin, net, loads, pins in connected:
            if loads:
                problems.append(f"{name} {pin} drives {plural(loads, 'load')} on {net}")
            else:
                problems.append(f"{name} {pin} is on {net} with {plural(pins - 1, 'other pin')}")
    gates = sum(1 for name in kept if spares[name].outputs and not is_tie(spares[name].master))
    results.append(report(not problems, "spare outputs",
                          f"every output of {gates} gates and flops outside the used list open", problems))

    # FLOPS
    problems = []
    flops = [name for name in kept if spares[name].master in FLOPS]
    for name in flops:
        spare = spares[name]
        for pin in ("CLK",) + SCAN_PINS + HIGH_PINS:
            if pin not in spare.inputs:
                if pin not in HIGH_PINS:
                    problems.append(f"{name} has no {pin}")
                continue
            net, _, kind, drivers = spare.inputs[pin]
            if pin == "CLK" and kind == "clock":
                problems.append(f"{name} CLK is on the clock net {net}")
            if pin in SCAN_PINS and not (len(drivers) == 1 and is_spare_tie(*drivers[0], name, spares)):
                problems.append(f"{name} {pin} is on {net}, no tie net of {cluster(name)}")
            if pin in HIGH_PINS and not (len(drivers) == 1 and drivers[0][1] == "sg13g2_tiehi"):
                problems.append(f"{name} {pin} is not tied high")
    results.append(report(not problems, "spare flops",
                          f"{len(flops)} flops outside the used list off the clock nets, SCD and SCE tied, "
                          f"SET_B high", problems))

    # USED
    used = {name for name, spare in spares.items() if spare.used}
    problems = [f"{name} ({spares[name].master}) is used but not named in the used list" for name in sorted(used - used_names)]
    problems += [f"{name} is named in the used list but {'not used' if name in spares else 'no spare'}"
                 for name in sorted(used_names - used)]
    source = arguments.used if arguments.used else "no used list"
    results.append(report(not problems, "used spares",
                          f"{len(used)} used and {len(spares) - len(used)} unused of {len(spares)}, "
                          f"{len(used_names)} named ({source})", problems))

    # UNUSED LIST
    if arguments.unused_out:
        text = [f"# unused spares of {path}"] + open_spares + [f"# end {len(open_spares)} spares"]
        Path(arguments.unused_out).write_text("\n".join(text) + "\n")
        print(f"wrote {len(open_spares)} unused spares to {arguments.unused_out}")

    return 0 if all(results) else 1


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL {message}")
        sys.exit(1)


if __name__ == "__main__":
    parser = Parser()
    parser.add_argument("listing")
    parser.add_argument("--used")
    parser.add_argument("--unused-out")
    sys.exit(main(parser.parse_args()))
