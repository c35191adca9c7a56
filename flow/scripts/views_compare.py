import argparse
import sys
from pathlib import Path

FIGURES = [
    (("input", "setup"), "setup"),
    (("input", "hold"), "hold"),
    (("output", "max"), "clock to output, latest"),
    (("output", "min"), "clock to output, earliest"),
]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[0] not in ("input", "output"):
            sys.exit(f"views_compare: {path}:{number}: unread line: {line}")
        figures[tuple(words[:4])] = float(words[4])
    if not figures:
        sys.exit(f"views_compare: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "MODEL"), required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--mode", help="the mode that the models and the flat timing share")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    tolerance = args.tolerance_ps / 1000.0
    title = f"Liberty model of {args.mode} mode" if args.mode else "Liberty model"
    lines = [f"{title} against flat timing, tolerance {args.tolerance_ps:g} ps", ""]
    header = f"{'corner':<7} {'figure':<26} {'arcs':>5} {'largest difference ns':>22}  {'flat ns':>8} {'model ns':>8}  at"
    lines += [header, "-" * len(header)]
    failures = []
    largest = None
    for corner, flat_path, model_path in args.corner:
        flat = read_figures(Path(flat_path))
        model = read_figures(Path(model_path))
        for key in sorted(set(flat) - set(model)):
            failures.append(f"{corner}: {' '.join(key)} is in the flat timing only ({flat[key]:.4f} ns)")
        for key in sorted(set(model) - set(flat)):
            failures.append(f"{corner}: {' '.join(key)} is in the model only ({model[key]:.4f} ns)")
        for (direction, kind), label in FIGURES:
            keys = [key for key in flat if key in model and key[0] == direction and key[3] == kind]
            if not keys:
                failures.append(f"{corner}: no {label} figure")
                continue
            worst = max(keys, key=lambda key: abs(model[key] - flat[key]))
            difference = model[worst] - flat[worst]
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, corner, label, worst[1])
            lines.append(f"{corner:<7} {label:<26} {len(keys):>5} {difference:>+22.4f}  {flat[worst]:>8.4f} "
                         f"{model[worst]:>8.4f}  {worst[1]} ({worst[2]})")
            for key in keys:
                if abs(model[key] - flat[key]) > tolerance:
                    failures.append(f"{corner}: {' '.join(key)} differs by {model[key] - flat[key]:+.4f} ns "
                                    f"(flat {flat[key]:.4f}, model {model[key]:.4f})")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    if largest is not None:
        difference, corner, label, port = largest
        lines.append(f"largest difference {difference * 1000.0:+.1f} ps at {corner} ({label}, {port})")
    lines.append(f"{len(failures)} figures outside the tolerance or missing")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + 4 * len(args.corner)] + lines[-min(len(failures), 10) - 2:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
