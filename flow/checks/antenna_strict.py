#!/usr/bin/env python3
"""Own check: antenna ratios of a GDS by a stricter copy of the kit's antenna deck.

The kit's antenna.drc decides once, on the whole net, whether a gate has a protection diode,
and then judges every layer's cumulative ratio against the limit with a diode (Ant.e, 20000).
A diode that only a higher metal joins does not protect the gate while the lower metals are
etched, so such a net passes the kit's deck whatever its lower ratios are. The copy written
here counts a layer's area only where the net, as joined up to that layer, has no diode, and
judges every net against the limit without a diode (Ant.b 200, Ant.d 20). The copy is written
into the work folder at run time from the kit's deck by four text substitutions, each of which
must match exactly once.

Usage: antenna_strict.py GDS --top CELL --work DIR [--threads N] [--timeout S] [--deck FILE]

Prints one line per rule of the deck and PASS or FAIL. Fails on any marker, on a missing rule
in the report, on a substitution that does not match, on a crash or a time-out of KLayout.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
         + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])


def strict_deck(text, deck_dir):
    """The kit's deck with a diode counted per layer and never as a whole-net flag."""
    edits = [
        # the whole-net diode flag: never set, so every net is judged without a diode
        (re.escape("area(d) > 0.16 ? 1 : 0"), lambda m: "0"),
        # each layer's evaluation also sees the diodes joined up to that layer ...
        (re.escape("{ var =>"), lambda m: '{ "d" => diode, var =>'),
        # ... and counts the layer's area only where there is none
        (re.escape("area(#{var})"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
        # the rule values are found beside the kit's deck, not beside the copy
        (r"(?m)^ *script_dir = .*$", lambda m: f"  script_dir = '{deck_dir}'"),
    ]
    for pattern, repl in edits:
        text, count = re.subn(pattern, repl, text)
        if count != 1:
            raise ValueError(f"the kit's deck has {count} matches of /{pattern}/, 1 expected")
    return text


def read_report(path):
    """Counts of items by category of a KLayout report database."""
    root = ET.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = 0
    items = root.find("items")
    if items is None:
        raise ValueError("the report has no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            raise ValueError(f"an item of category {name!r}, which the report does not declare")
        categories[name] += 1
    return categories


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--deck", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    args = parser.parse_args()

    try:
        with open(args.deck) as handle:
            deck = strict_deck(handle.read(), os.path.dirname(os.path.abspath(args.deck)))
    except (OSError, ValueError) as error:
        print(f"FAIL strict antenna deck not written: {error}")
        return 1
    if not os.path.isfile(args.gds):
        print(f"FAIL no GDS at {args.gds}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    args.work = os.path.abspath(args.work)
    deck_path = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck_path, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except FileNotFoundError:
        print("FAIL klayout not found")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL KLayout did not end within {args.timeout} s")
        return 1
    with open(os.path.join(args.work, "antenna_strict.out"), "w") as handle:
        handle.write(run.stdout)
    if run.returncode != 0:
        print("\n".join(run.stdout.splitlines()[-15:]))
        print(f"FAIL KLayout ended with status {run.returncode}")
        return 1
    try:
        counts = read_report(report)
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"FAIL report {report} not read: {error}")
        return 1

    failed = 0
    for rule in RULES:
        if rule not in counts:
            print(f"FAIL {rule}: not in the report")
            failed += 1
        elif counts[rule]:
            print(f"FAIL {rule}: {counts[rule]} markers")
            failed += 1
        else:
            print(f"PASS {rule}: 0 markers")
    for rule in sorted(set(counts) - set(RULES)):
        print(f"FAIL {rule}: a rule that this check does not know, {counts[rule]} markers")
        failed += 1
    print(f"{'FAIL' if failed else 'PASS'} strict antenna deck on {args.gds} ({args.top}): "
          f"{failed} of {len(RULES)} rules failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
