import statistics
import sys
from pathlib import Path

SKEW_LIMIT_NS = 0.6
CLOCKS = ("rx_clk", "tx_clk", "hclk")
SRAM_PINS = 22


def check(path):
    failed = 0
    if not Path(path).exists():
        print(f"FAIL {path}: missing")
        return 1
    pins = {clock: [] for clock in CLOCKS}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] not in pins:
            print(f"FAIL {path}: unreadable line '{line}'")
            return 1
        pins[fields[0]].append((fields[1], float(fields[2]), float(fields[3])))

    sram_count = 0
    for clock in CLOCKS:
        entries = pins[clock]
        if not entries:
            print(f"FAIL {path} {clock}: no clock pins")
            failed += 1
            continue
        srams = [entry for entry in entries if ".u_macro/" in entry[0]]
        registers = [entry for entry in entries if ".u_macro/" not in entry[0]]
        sram_count += len(srams)
        late = [entry[1] for entry in entries]
        early = [entry[2] for entry in entries]
        slow_skew = max(late) - min(late)
        fast_skew = max(early) - min(early)
        mean = statistics.fmean(entry[1] for entry in registers)
        good = slow_skew <= SKEW_LIMIT_NS and fast_skew <= SKEW_LIMIT_NS
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {path} {clock}: {len(registers)} registers, {len(srams)} SRAM pins, "
              f"insertion {min(late):.3f} to {max(late):.3f} ns (register mean {mean:.3f}), "
              f"skew {slow_skew:.3f} ns slow, {fast_skew:.3f} ns fast, limit {SKEW_LIMIT_NS}")
        if srams:
            offsets = [entry[1] - mean for entry in srams]
            print(f"NOTE {path} {clock}: SRAM clocks {min(offsets):+.3f} to {max(offsets):+.3f} ns from the register mean")
    good = sram_count == SRAM_PINS
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} {path}: {sram_count} SRAM clock pins on the trees, {SRAM_PINS} expected")
    return failed


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("FAIL no clock pin report given")
        sys.exit(1)
    failures = sum(check(path) for path in sys.argv[1:])
    print(f"{'FAIL' if failures else 'PASS'} {failures} of the checks failed")
    sys.exit(1 if failures else 0)
