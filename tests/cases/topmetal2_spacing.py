#!/usr/bin/env python3
"""Write a small GDS of two TopMetal2 line pairs, for the check of the kit's TopMetal2 rules.

With --space 2.0 the two 8 um lines, 100 um long, stand 2 um apart: the minimum TopMetal2 space holds,
but the recommended 5 um beside a line wider than 5 um over a run of more than 50 um does not (TM2.bR).
With --space 5.0 both hold. Generated at test time; no GDS is kept.
"""
import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--space", type=float, required=True, help="space between the two lines, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_spacing")
    layer = layout.layer(*TOPMETAL2)
    width, length = 8.0, 100.0
    for y in (0.0, width + args.space):
        top.shapes(layer).insert(db.DBox(0.0, y, length, y + width))
    layout.write(args.output)


if __name__ == "__main__":
    main()
