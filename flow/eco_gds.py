import argparse
import multiprocessing
import os
import tempfile

import klayout.db as db

import gds_finish

# The final GDS of a metal-only change: seal ring as before, metal fill drawn again only on the layers
# whose wiring changed, and the fill of every other layer taken from the released GDS unchanged.


def layer_shapes(path, number):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != 22:
            region += db.Region(top.begin_shapes_rec(index))
    return region


def changed_job(job):
    name, base, new = job
    number = gds_finish.METALS[name][0][0]
    difference = layer_shapes(base, number) ^ layer_shapes(new, number)
    return name, difference.area() / 1e6, difference.count()


def cell_places(path):
    layout = db.Layout()
    layout.read(path)
    return sorted((inst.cell.name, str(inst.trans)) for inst in layout.top_cell().each_inst()
                  if not inst.cell.name.startswith("VIA"))


def fill_prefix(name):
    return "fill_feol_" if name == "feol" else f"fill_{name.lower()}_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="the changed layout from the flow")
    parser.add_argument("--base-input", required=True, help="the released layout from the flow")
    parser.add_argument("--base", required=True, help="the released final GDS")
    parser.add_argument("--seal", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    # layers whose own shapes changed
    with multiprocessing.Pool(args.jobs) as pool:
        changes = pool.map(changed_job, [(name, args.base_input, args.input) for name in gds_finish.METALS])
    refill = [name for name, _, count in changes if count]
    if cell_places(args.base_input) != cell_places(args.input):
        raise SystemExit("the cells differ from the released layout, which a metal-only change must keep")
    lines = [f"{name}: {'changed' if count else 'unchanged'}, {area:.1f} um2 in {count} pieces differ"
             for name, area, count in changes]

    base = db.Layout()
    base.read(args.base)
    reused = [name for name in ["feol"] + list(gds_finish.METALS) if name not in refill]
    for name in reused:
        if not any(inst.cell.name.startswith(fill_prefix(name)) for inst in base.top_cell().each_inst()):
            raise SystemExit(f"no {name} fill in {args.base}")

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.output))) as folder:
        jobs = [(name, args.input, args.seal, folder) for name in refill]
        with multiprocessing.Pool(max(1, min(args.jobs, len(jobs) or 1))) as pool:
            results = pool.map(gds_finish.fill_job, jobs)

        # the released fill of the unchanged layers, as one part
        top = base.top_cell()
        for inst in list(top.each_inst()):
            if not any(inst.cell.name.startswith(fill_prefix(name)) for name in reused):
                inst.delete()
        top.clear_shapes()
        kept = os.path.join(folder, "kept_fill.gds")
        gds_finish.write_cell(base, top, kept)

        layout = db.Layout()
        layout.read(args.input)
        top = layout.top_cell()
        for path in [args.seal, kept] + [path for _, path, _ in results if path]:
            part = db.Layout()
            part.read(path)
            top.copy_tree(part.top_cell())
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.output, options)

    lines += [f"fill kept from the released GDS: {', '.join(reused)}",
              f"fill drawn again: {', '.join(refill) or 'none'}"]
    lines += [note for _, _, note in results]
    layers = [("Activ", (1, 0)), ("GatPoly", (5, 0))] + [(name, gds_finish.METALS[name][0]) for name in gds_finish.METALS]
    with multiprocessing.Pool(args.jobs) as pool:
        densities = pool.map(gds_finish.density_job, [(args.output, name, spec) for name, spec in layers])
    lines += ["density with fill:"] + densities
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
