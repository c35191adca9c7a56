import contextlib
import io
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import floorplan_check  # noqa: E402

UTILIZATION = 0.52
TOLERANCE = 0.02
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


def main(path):
    if not Path(path).exists():
        print(f"FAIL {path}: missing")
        return 1
    failed = 0
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    # UTILIZATION
    # Standard cells after repair, without fill and diodes, and the SRAMs, over the core.
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif not master.getName().startswith(PHYSICAL):
            cells += area
    utilization = (cells + macros) / core_area
    good = abs(utilization - UTILIZATION) <= TOLERANCE
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} utilization: {utilization:.2%} of {core_area:.0f} um2 "
          f"({cells:.0f} um2 of cells, {macros:.0f} um2 of SRAMs), planned {UTILIZATION:.0%} +- {TOLERANCE:.0%}")

    # OUTLINE AND PIN SIDES
    # The floorplan check judges them, and only those two of its lines are taken here.
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        floorplan_check.main(path)
    for name in ("outline", "pin sides"):
        lines = [line for line in output.getvalue().splitlines() if line.split(":")[0].split(" ", 1)[-1] == name]
        good = len(lines) == 1 and lines[0].startswith("PASS")
        failed += not good
        print(lines[0] if lines else f"FAIL {name}: not reported by the floorplan check")

    print(f"{'FAIL' if failed else 'PASS'} {failed} of the checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else ""))
