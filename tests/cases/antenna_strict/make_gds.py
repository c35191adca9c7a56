#!/usr/bin/env python3
"""Writes the layouts on which the strict antenna check is tried: one gate on one net each.

Usage: make_gds.py CASE OUT.gds, with CASE one of
  short       the gate's net has 10 um of Metal1: ratio about 40, passes
  long_metal1 the gate's net has 100 um of Metal1 and no diode: ratio about 390, fails
  late_diode  as long_metal1, with a diode that only a Metal2 bridge joins to the net: the kit's
              deck counts the diode for every layer, the strict copy fails at Metal1
  early_diode as long_metal1, with the diode joined on Metal1: passes both decks

Drawn layers (GDS layer/datatype): Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0,
Via1 19/0, and the diode recognition layer 99/31. The gate is 0.13 x 1.0 um (0.13 um2).
"""
import sys

import klayout.db as db

LAYERS = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "metal2": (10, 0),
          "via1": (19, 0), "diode": (99, 31)}


def main():
    case, out = sys.argv[1], sys.argv[2]
    if case not in ("short", "long_metal1", "late_diode", "early_diode"):
        sys.exit(f"unknown case {case}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*spec) for name, spec in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    # the transistor: Activ 1.0 um high, crossed by a 0.13 um poly line that runs on to a
    # contact pad on the field
    box("activ", 0.0, 0.0, 0.8, 1.0)
    box("poly", 0.335, -0.3, 0.465, 1.6)
    box("poly", 0.25, 1.6, 0.55, 1.9)
    box("cont", 0.32, 1.67, 0.48, 1.83)
    length = 10.0 if case == "short" else 100.0
    # the net's Metal1: a pad over the contact and a wire of 0.5 um by LENGTH
    box("metal1", 0.2, 1.55, 0.6, 1.95)
    box("metal1", 0.6, 1.5, 0.6 + length, 2.0)
    if case in ("late_diode", "early_diode"):
        # an n diode of 0.6 x 0.6 um at the far end of the wire, with a contact and its own
        # Metal1 pad
        x = 0.6 + length + 3.0
        box("activ", x, 3.0, x + 0.6, 3.6)
        box("diode", x, 3.0, x + 0.6, 3.6)
        box("cont", x + 0.22, 3.22, x + 0.38, 3.38)
        box("metal1", x + 0.1, 3.1, x + 0.5, 3.5)
        if case == "early_diode":
            box("metal1", x + 0.1, 1.5, x + 0.5, 3.5)
            box("metal1", 0.6 + length, 1.5, x + 0.5, 2.0)
        else:
            # the bridge on Metal2, from the wire's end to the diode's pad
            box("via1", 0.6 + length - 0.4, 1.655, 0.6 + length - 0.21, 1.845)
            box("via1", x + 0.205, 3.205, x + 0.395, 3.395)
            box("metal2", 0.6 + length - 0.5, 1.55, x + 0.5, 1.95)
            box("metal2", x + 0.1, 1.55, x + 0.5, 3.5)
    layout.write(out)


if __name__ == "__main__":
    main()
