import re
import sys
from pathlib import Path

import odb

SPARE = re.compile(r"spare_\d+_")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap")
CLOCK_GATES = ("sg13g2_lgcp", "sg13g2_slgcp")


def loads(net):
    if net is None:
        return 0
    count = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    return count + len(net.getBTerms())


def drivers(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            found.append((iterm.getInst().getName(), iterm.getInst().getMaster().getName()))
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            found.append((bterm.getName(), "port"))
    return found


# Besides nets of the CLOCK type, a net driven by a clock gate, or by a cell that takes a clock net on a
# data pin (a tree buffer), is a clock. A flop takes its clock on a CLOCK pin, so its outputs are not.
def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(CLOCK_GATES):
            return True
        for other in inst.getITerms():
            source = other.getNet()
            if (other.isInputSignal() and other.getMTerm().getSigType() == "SIGNAL"
                    and source is not None and source.getSigType() == "CLOCK"):
                return True
    return False


def centre(inst, dbu):
    box = inst.getBBox()
    return f"{(box.xMin() + box.xMax()) / 2 / dbu:.2f} {(box.yMin() + box.yMax()) / 2 / dbu:.2f}"


# Lines of the listing:
#   area UM2                                      standard cells, spares included
#   cell NAME X Y                                 centre of every other standard cell
#   spare NAME MASTER X Y UM2
#   input SPARE PIN NET LOADS clock|signal [DRIVER MASTER]...
#   output SPARE PIN NET LOADS PINS
# A missing net is "-", a port driver has the master "port", and PINS counts every pin and port on
# the net, this one included. The last line gives the count of lines between it and the heading.
def main(path, out_path):
    if not Path(path).exists():
        print(f"FAIL {path}: missing")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL {path}: no block")
        return 1
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    area = 0.0
    cells = []
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        name = inst.getName()
        if re.search(r"\s", name):
            print(f"FAIL {path}: instance name '{name}' holds white space")
            return 1
        if not inst.isPlaced():
            print(f"FAIL {path}: {name} is not placed")
            return 1
        cell_area = master.getWidth() * master.getHeight() / dbu / dbu
        area += cell_area
        if SPARE.match(name):
            spares.append((name, inst, cell_area))
        else:
            cells.append(f"cell {name} {centre(inst, dbu)}")
    cells.sort()
    spares.sort(key=lambda entry: entry[0])

    lines = [f"area {area:.2f}"] + cells
    for name, inst, cell_area in spares:
        lines.append(f"spare {name} {inst.getMaster().getName()} {centre(inst, dbu)} {cell_area:.2f}")
        iterms = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK")]
        for iterm in sorted(iterms, key=lambda iterm: (iterm.getIoType() != "INPUT", iterm.getMTerm().getName())):
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            net_name = net.getName() if net is not None else "-"
            if mterm.getIoType() == "INPUT":
                sources = drivers(net) if net is not None else []
                kind = "clock" if net is not None and is_clock(net) else "signal"
                driven = "".join(f" {driver} {driver_master}" for driver, driver_master in sources)
                lines.append(f"input {name} {mterm.getName()} {net_name} {loads(net)} {kind}{driven}")
            else:
                pins = len(net.getITerms()) + len(net.getBTerms()) if net is not None else 1
                lines.append(f"output {name} {mterm.getName()} {net_name} {loads(net)} {pins}")

    Path(out_path).write_text("\n".join([f"# spare cells of {path}"] + lines + [f"# end {len(lines)} lines"]) + "\n")
    print(f"wrote {len(cells)} cells and {len(spares)} spares of {path} to {out_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("FAIL give the database and the listing to write")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
