#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MAX_JOBS = 8

# A metal-only change may touch these layers, on their drawn, pin, text and fill datatypes.
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
METAL_PURPOSES = {"drawing", "pin", "text", "filler"}


class MaskError(Exception):
    pass


def kit_layers():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise MaskError("PDK_ROOT is not set, so the kit's layer names cannot be read")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not match or "." not in name:
            continue
        layer, purpose = name.split(".", 1)
        names[(int(match.group(1)), int(match.group(2)))] = (layer, purpose)
    if not names:
        raise MaskError(f"{path}: no layers found")
    return path, names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Both layouts are read once, before the workers are forked, and the workers share them.
PAIR = {}


def weights(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = sum(cell.shapes(index).size() for cell in layout.each_cell())
    return found


def texts(layout, spec):
    index = layout.find_layer(*spec)
    if index is None or not any(next(cell.shapes(index).each(db.Shapes.STexts), None)
                                for cell in layout.each_cell()):
        return collections.Counter()
    found = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in found.each())


def region(layout, spec, store):
    index = layout.find_layer(*spec)
    if index is None:
        return None
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def compare_job(spec):
    # One store for every layer of a worker lets the deep regions share a single copy of the
    # hierarchy, which the half million filler instances make slow to build.
    if "store" not in PAIR:
        PAIR["store"] = db.DeepShapeStore()
    base, new, store = PAIR["base"], PAIR["new"], PAIR["store"]
    before, after = region(base, spec, store), region(new, spec, store)

    # a layer that one file lacks differs by all that the other holds
    if before is None and after is None:
        difference = db.Region()
    elif before is None or after is None:
        difference = (after if before is None else before).merged()
    else:
        difference = before ^ after
    area = difference.area() * base.dbu ** 2
    polygons = difference.count()

    text_before, text_after = texts(base, spec), texts(new, spec)
    text_count = sum(((text_before - text_after) + (text_after - text_before)).values())
    return spec, area, polygons, text_count


def describe(spec, names):
    layer, purpose = names.get(spec, ("?", "?"))
    return f"{layer} {spec[0]}/{spec[1]} {purpose}"


def run(args):
    start = time.time()
    for path in (args.base, args.new):
        if not os.path.isfile(path):
            raise MaskError(f"{path}: no such file")
    lyp_path, names = kit_layers()
    jobs = max(1, min(args.jobs, MAX_JOBS))

    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        digests = list(pool.map(sha256, [args.base, args.new]))
        for label, path in (("base", args.base), ("new", args.new)):
            PAIR[label] = db.Layout()
            PAIR[label].read(path)
            PAIR[label].update()

    header = []
    for label, path, digest in (("base", args.base, digests[0]), ("new", args.new, digests[1])):
        tops = sorted(cell.name for cell in PAIR[label].top_cells())
        header += [f"{label}: {path}", f"  sha256 {digest}", f"  top cell {', '.join(tops) or '(none)'}"]
    print("\n".join(header), flush=True)
    base, new = PAIR["base"], PAIR["new"]
    for path, layout in ((args.base, base), (args.new, new)):
        if len(layout.top_cells()) != 1:
            raise MaskError(f"{path}: {len(layout.top_cells())} top cells, exactly one is expected")
    if base.top_cell().name != new.top_cell().name:
        raise MaskError(f"top cells differ: {base.top_cell().name} in the base, {new.top_cell().name} in the new file")
    if abs(base.dbu - new.dbu) > 1e-9:
        raise MaskError(f"database units differ: {base.dbu} and {new.dbu} um")

    # The heaviest layers go first, so that the light ones fill in at the end.
    base_sizes, new_sizes = weights(base), weights(new)
    sizes = collections.Counter(base_sizes) + collections.Counter(new_sizes)
    specs = sorted(set(base_sizes) | set(new_sizes), key=lambda spec: (-sizes[spec], spec))
    with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        results = sorted(pool.map(compare_job, specs))

    # report
    lines = [f"layer table: {lyp_path}", f"{len(results)} layer/datatypes compared in {jobs} jobs", "",
             f"{'gds':>8}  {'layer':<10} {'purpose':<9} {'class':<6} {'xor area um2':>14} {'shapes':>8} {'texts':>8}"]
    differing, base_layers, unknown, unclassified = [], [], [], []
    for spec, area, polygons, text_count in results:
        if not (polygons or text_count):
            if spec not in names:
                unknown.append(spec)
            continue
        layer, purpose = names.get(spec, ("?", "?"))
        metal = layer in METAL_LAYERS and purpose in METAL_PURPOSES
        kind = "?" if spec not in names else "metal" if metal else "base"
        lines.append(f"{spec[0]:>4}/{spec[1]:<3}  {layer:<10} {purpose:<9} {kind:<6} {area:14.3f} {polygons:8d} "
                     f"{text_count:8d}")
        differing.append(spec)
        if spec not in names:
            unclassified.append(spec)
        elif not metal:
            base_layers.append(spec)
    if not differing:
        lines.append("  (no layer differs)")
    lines.append("")
    if unclassified:
        print("\n".join(lines))
        raise MaskError(f"not in the kit's layer table {lyp_path}, so these differing layers cannot be "
                        "classified: " + ", ".join(f"{spec[0]}/{spec[1]}" for spec in unclassified))

    masks = collections.defaultdict(list)
    for spec in differing:
        masks[names[spec][0]].append(f"{spec[0]}/{spec[1]}")
    summary = ", ".join(f"{name} ({' '.join(specs)})" for name, specs in masks.items())
    lines.append(f"masks that differ: {summary or 'none'}")
    for spec in unknown:
        lines.append(f"note: {spec[0]}/{spec[1]} is not in the kit's layer table, and is the same in both files")
    if base_layers:
        lines.append("FAIL base layers differ: " + ", ".join(describe(spec, names) for spec in base_layers))
    else:
        lines.append("PASS every difference is on a metal or via layer")
    lines.append(f"time {time.time() - start:.0f} s")
    print("\n".join(lines))

    with open(args.report, "w") as stream:
        stream.write("\n".join(header + lines) + "\n")
    return 1 if base_layers else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"processes, at most {MAX_JOBS}")
    args = parser.parse_args()

    # A stale report must never stand for this run.
    if os.path.exists(args.report):
        os.remove(args.report)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    # Exit 1 is kept for a base-layer change, so every error, expected or not, leaves with 2.
    try:
        return run(args)
    except Exception as error:
        print(f"ERROR mask diff: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
