import sys
from pathlib import Path

import odb

HOLD_SHARE_LIMIT = 0.08
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


def main(path):
    if not Path(path).exists():
        print(f"FAIL {path}: missing")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Hold repair names its buffers hold<N>, and the flow adds no other cell of that name.
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if inst.getName().startswith("hold"):
            hold_area += area
            hold_count += 1
    if cell_area == 0:
        print(f"FAIL {path}: no standard cells")
        return 1
    share = hold_area / cell_area
    good = share < HOLD_SHARE_LIMIT
    print(f"{'PASS' if good else 'FAIL'} hold buffers: {hold_count} cells, {hold_area:.0f} um2, "
          f"{share:.2%} of {cell_area:.0f} um2 of standard cells, limit {HOLD_SHARE_LIMIT:.0%}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else ""))
