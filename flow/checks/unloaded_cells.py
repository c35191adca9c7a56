import re
import sys
from pathlib import Path

PIN = re.compile(r"(\S+)=(\d+)$")
END = re.compile(r"# end (\d+) instances$")
SPARES_END = re.compile(r"# end (\d+) spares$")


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


def read_spares(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# unused spares of "):
        raise ValueError(f"{path}: no heading")
    end = SPARES_END.match(lines[-1]) if len(lines) > 1 else None
    if not end:
        raise ValueError(f"{path}: no closing count, so the list is cut")
    names = set()
    for number, line in enumerate(lines[1:-1], start=2):
        if len(line.split()) != 1 or line.startswith("#") or line.strip() in names:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        names.add(line.strip())
    if int(end.group(1)) != len(names):
        raise ValueError(f"{path}: {len(names)} names where the list closes on {end.group(1)}")
    return names


def main(path, spares_path=None):
    for given in (path, spares_path):
        if given is not None and not Path(given).exists():
            print(f"FAIL {given}: missing")
            return 1
    try:
        cells = read_outputs(path)
        spares = read_spares(spares_path) if spares_path is not None else set()
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Unused spares are exempt only while every output of theirs is open.
    wrong = []
    for name in sorted(spares):
        if name not in cells:
            wrong.append(f"FAIL spares: {name} is not in {path}")
            continue
        master, pins = cells[name]
        loaded = [f"{pin}={loads}" for pin, loads in sorted(pins.items()) if loads]
        if loaded:
            wrong.append(f"FAIL spares: {name} ({master}) is listed as unused but drives {' '.join(loaded)}")
    for line in wrong:
        print(line)

    unloaded = sorted(name for name, (master, pins) in cells.items() if not any(pins.values()) and name not in spares)
    for name in unloaded:
        master, pins = cells[name]
        print(f"FAIL unloaded: {name} ({master}) drives nothing on {' '.join(sorted(pins))}")
    good = not unloaded and not wrong
    exempt = f", {len(spares)} unused spares exempt" if spares_path is not None else ""
    print(f"{'PASS' if good else 'FAIL'} unloaded cells: {len(unloaded)} of {len(cells)} instances with outputs drive nothing{exempt}")
    return 0 if good else 1


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) == 1:
        sys.exit(main(arguments[0]))
    if len(arguments) == 3 and arguments[1] == "--spares":
        sys.exit(main(arguments[0], arguments[2]))
    print("FAIL give the listing of output loads, and --spares with the list of unused spares")
    sys.exit(1)
