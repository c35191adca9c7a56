import re
import sys
from pathlib import Path

PIN = re.compile(r"(\S+)=(\d+)$")
END = re.compile(r"# end (\d+) instances$")


def read_outputs(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# output loads of "):
        raise ValueError(f"{path}: no heading")
    end = END.match(lines[-1]) if len(lines) > 1 else None
    if not end:
        raise ValueError(f"{path}: no closing count, so the listing is cut")
    cells = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        pins = [PIN.match(field) for field in fields[2:]]
        if len(fields) < 3 or not all(pins):
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        cells[fields[0]] = (fields[1], {pin.group(1): int(pin.group(2)) for pin in pins})
    if int(end.group(1)) != len(lines) - 2 or len(cells) != len(lines) - 2:
        raise ValueError(f"{path}: {len(lines) - 2} lines where the listing closes on {end.group(1)}")
    if not cells:
        raise ValueError(f"{path}: no instances")
    return cells


def main(path):
    if not Path(path).exists():
        print(f"FAIL {path}: missing")
        return 1
    try:
        cells = read_outputs(path)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    unloaded = sorted(name for name, (master, pins) in cells.items() if not any(pins.values()))
    for name in unloaded:
        master, pins = cells[name]
        print(f"FAIL unloaded: {name} ({master}) drives nothing on {' '.join(sorted(pins))}")
    good = not unloaded
    print(f"{'PASS' if good else 'FAIL'} unloaded cells: {len(unloaded)} of {len(cells)} instances with outputs drive nothing")
    return 0 if good else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("FAIL give the listing of output loads")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
