import sys
from pathlib import Path

import odb


def loads(iterm):
    net = iterm.getNet()
    if net is None:
        return 0
    count = sum(1 for other in net.getITerms() if other.isInputSignal())
    return count + len(net.getBTerms())


# One line per instance with a signal output: name, master, then pin=loads for each output pin.
# A load is an instance input pin or a top port on the pin's net. The last line gives the count of
# instance lines, so that a cut listing is seen.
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
    lines = []
    for inst in chip.getBlock().getInsts():
        outputs = [iterm for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getSigType() in ("SIGNAL", "CLOCK")]
        if not outputs:
            continue
        pins = " ".join(f"{iterm.getMTerm().getName()}={loads(iterm)}" for iterm in outputs)
        lines.append(f"{inst.getName()} {inst.getMaster().getName()} {pins}")
    lines.sort()
    lines.insert(0, f"# output loads of {path}")
    lines.append(f"# end {len(lines) - 1} instances")
    Path(out_path).write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines) - 2} instances of {path} to {out_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("FAIL give the database and the listing to write")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
