#!/usr/bin/env python3
"""The kit's recommended TopMetal2 rule TM2.bR on a GDS: the space beside a TopMetal2 line wider than
5.0 um, over a parallel run of more than 50.0 um, is at least 5.0 um.

The layer is read flat from the top cell, drawn shapes only (134/0). Its wide parts are what survives a
shrink by half the width and a grow back. Every pair of facing edges closer than the space, with a
projected run of more than the run, between two shapes or across a notch, is a marker when one of its
edges lies on a wide part. Any marker fails (exit 1); a GDS that cannot be read, a missing top cell or a
layer with no shape is an error (exit 2).
"""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDTH_UM, RUN_UM, SPACE_UM = 5.0, 50.0, 5.0


def markers(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path}: no cell {top_name}")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise ValueError(f"{path}: no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise ValueError(f"{path}: no TopMetal2 shape under {top_name}")
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    close = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    found = []
    for pair in close.each():
        for edge in (pair.first, pair.second):
            if not (db.Edges([edge]) & wide_edges).is_empty():
                box = pair.bbox()
                found.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu))
                break
    return len(metal), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    args = parser.parse_args()
    try:
        shapes, found = markers(args.gds, args.top)
    except (RuntimeError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2
    for x, y, distance in found:
        print(f"FAIL TM2.bR: {distance:.2f} um at ({x:.2f}, {y:.2f})")
    print(f"TM2.bR: {len(found)} markers on {shapes} merged TopMetal2 shapes "
          f"(space {SPACE_UM} um beside a line wider than {WIDTH_UM} um over a run of more than {RUN_UM} um)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
