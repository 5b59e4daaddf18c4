import argparse
import multiprocessing
import os
import tempfile

import klayout.db as db

SEAL_CLEARANCE = 38.0
SEAL_SPACING = 4.0
CELL_CLEARANCE = 1.2

# Activ and GatPoly tiles: a GatPoly bar across each Activ square, with the end caps and spacings
# that the fill rules ask for, and smaller tiles in what the large ones leave. Device layers lie
# only inside cells and the seal ring, so keeping the tiles 1.2 um clear of every cell outline
# keeps them clear of wells and devices too.
FEOL_TILES = [
    ([((1, 22), (0.0, 0.0, 5.0, 5.0)), ((5, 22), (-0.2, 0.4, 5.2, 4.6))], (6.3, 5.6)),
    ([((1, 22), (0.0, 0.0, 2.2, 2.2)), ((5, 22), (-0.2, 0.2, 2.4, 2.0))], (3.5, 2.8)),
]
FEOL_MARGIN = 0.8

# metal tiles: drawn layer, square side, least pitch, spacing to drawn metal, density aimed at.
# The squares reach the density aimed at in each block of the die. Narrow strips then take the
# spaces between the core's wires, which the squares miss, so that every window of the core reaches
# its share.
METALS = {
    "Metal1": ((8, 0), 3.0, 3.6, 0.42, 0.45),
    "Metal2": ((10, 0), 3.0, 3.6, 0.42, 0.45),
    "Metal3": ((30, 0), 3.0, 3.6, 0.42, 0.45),
    "Metal4": ((50, 0), 3.0, 3.6, 0.42, 0.45),
    "Metal5": ((67, 0), 3.0, 3.6, 0.42, 0.45),
    "TopMetal1": ((126, 0), 6.0, 9.0, 3.0, 0.35),
    "TopMetal2": ((134, 0), 6.0, 9.0, 3.0, 0.35),
}
# strips along each layer's wires, and on Metal1 one strip in each row between the rails
NARROW = {
    "Metal1": ((0.0, 0.84, 3.0, 2.94), (3.6, 3.78)),
    "Metal2": ((0.0, 0.0, 1.0, 3.0), (1.5, 3.6)),
    "Metal3": ((0.0, 0.0, 3.0, 1.0), (3.6, 1.5)),
    "Metal4": ((0.0, 0.0, 1.0, 3.0), (1.5, 3.6)),
    "Metal5": ((0.0, 0.0, 3.0, 1.0), (3.6, 1.5)),
}
METAL_MARGIN = 0.6

# density windows of the kit's rules
WINDOW = 800.0
WINDOW_STEP = 400.0


def um(value):
    return int(round(value * 1000))


def layer_region(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def usable(region, width):
    # slivers narrower than a tile take none and only slow the fill down
    return region.sized(-um(width / 2)).sized(um(width / 2)) & region


def fill(layout, name, tiles, region, margin=0.0):
    grid = layout.create_cell(f"fill_{name}_grid")
    for number, (shapes, pitch) in enumerate(tiles):
        tile = layout.create_cell(f"fill_{name}_{number}")
        box = db.Box()
        for spec, (x1, y1, x2, y2) in shapes:
            shape = db.Box(um(x1), um(y1), um(x2), um(y2))
            tile.shapes(layout.layer(*spec)).insert(shape)
            box += shape
        remaining = db.Region()
        untouched = db.Region()
        grid.fill_region(region, tile.cell_index(), box, db.Vector(um(pitch[0]), 0),
                         db.Vector(0, um(pitch[1])), box.p1, remaining,
                         db.Vector(um(margin), um(margin)), untouched)
        region = remaining + untouched
    return grid


def blocks(die):
    step = um(WINDOW_STEP)
    for y in range(die.bottom, die.top, step):
        for x in range(die.left, die.right, step):
            yield db.Box(x, y, min(x + step, die.right), min(y + step, die.top))


def write_cell(layout, cell, path):
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)


def fill_job(job):
    name, source, seal, folder = job
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # inside the seal ring, clear of its corner pieces too
    seal_layout = db.Layout()
    seal_layout.read(seal)
    seal_shapes = db.Region()
    for index in seal_layout.layer_indexes():
        if seal_layout.get_info(index).datatype == 0:
            seal_shapes += db.Region(seal_layout.top_cell().begin_shapes_rec(index))
    inner = db.Region(top.bbox().enlarged(-um(SEAL_CLEARANCE), -um(SEAL_CLEARANCE)))
    inner -= seal_shapes.merged().sized(um(SEAL_SPACING))
    die_area = top.bbox().area()

    # no device layer over a cell
    if name == "feol":
        outlines = db.Region()
        for inst in top.each_inst():
            outlines.insert(inst.bbox())
        free = inner - outlines.merged().sized(um(CELL_CLEARANCE))
        grid = fill(layout, name, FEOL_TILES, usable(free, 2.2), FEOL_MARGIN)
        note = "Activ and GatPoly tiles in two sizes"
    else:
        spec, side, least_pitch, spacing, aim = METALS[name]
        drawn = layer_region(layout, top, spec).merged()
        free = inner - drawn.sized(um(spacing))
        grid = layout.create_cell(f"fill_{name.lower()}_grid")
        pitches = []

        # Each block of the die gets the pitch that brings it to the aimed density, so that the
        # core, whose narrow spaces take fewer tiles, fills as densely as the rest. Blocks keep
        # their tiles a little inside their edges, which keeps neighbours' tiles apart.
        for block in blocks(top.bbox()):
            block_region = db.Region(block)
            density = (drawn & block_region).area() / block.area()
            block_free = free & db.Region(block.enlarged(-um(METAL_MARGIN), -um(METAL_MARGIN)))
            share = usable(block_free, side).area() / block.area()
            if density >= aim:
                continue
            coverage = min((aim - density) / max(share, 1e-9), (side / least_pitch) ** 2)
            pitch = round(max(least_pitch, side / coverage ** 0.5), 2)
            tiles = [([((spec[0], 22), (0.0, 0.0, side, side))], (pitch, pitch))]
            least_side = side
            if name in NARROW:
                shape, narrow_pitch = NARROW[name]
                tiles.append(([((spec[0], 22), shape)], narrow_pitch))
                least_side = 1.0
            block_grid = fill(layout, f"{name.lower()}_{len(pitches)}", tiles, usable(block_free, least_side),
                              METAL_MARGIN)
            grid.insert(db.CellInstArray(block_grid.cell_index(), db.Trans()))
            pitches.append(pitch)
        if not pitches:
            return name, None, f"{name}: no fill"
        note = f"{name}: tiles of {side} um at {min(pitches)} to {max(pitches)} um"
    path = os.path.join(folder, f"{name}.gds")
    write_cell(layout, grid, path)
    return name, path, note


def density_job(job):
    path, name, spec = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox()
    total = (layer_region(layout, top, spec) + layer_region(layout, top, (spec[0], 22))).merged()
    windows = []
    y = die.bottom
    while y + um(WINDOW) <= die.top:
        x = die.left
        while x + um(WINDOW) <= die.right:
            window = db.Box(x, y, x + um(WINDOW), y + um(WINDOW))
            windows.append((total & db.Region(window)).area() / window.area())
            x += um(WINDOW_STEP)
        y += um(WINDOW_STEP)
    return (f"{name:10s} {100 * total.area() / die.area():5.1f}%, windows "
            f"{100 * min(windows):5.1f}% to {100 * max(windows):5.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.output))) as folder:
        jobs = [(name, args.input, args.seal, folder) for name in ["feol"] + list(METALS)]
        with multiprocessing.Pool(args.jobs) as pool:
            results = pool.map(fill_job, jobs)

        # seal ring and fill into the design's own top cell
        layout = db.Layout()
        layout.read(args.input)
        top = layout.top_cell()
        parts = [args.seal] + [path for _, path, _ in results if path]
        for path in parts:
            part = db.Layout()
            part.read(path)
            top.copy_tree(part.top_cell())

        # Without time stamps the GDS of a build is the same file every time, so its checksum names the layout.
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.output, options)

    layers = [("Activ", (1, 0)), ("GatPoly", (5, 0))] + [(name, METALS[name][0]) for name in METALS]
    with multiprocessing.Pool(args.jobs) as pool:
        densities = pool.map(density_job, [(args.output, name, spec) for name, spec in layers])
    lines = [note for _, _, note in results] + ["density with fill:"] + densities
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
