#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_counts import OUTPUTS, attribute  # noqa: E402

DIE_PIXELS = 600
BIN = 2
SIDE_MARGIN = 26
TITLE_HEIGHT = 30
FOOTER_HEIGHT = 20
LEGEND_WIDTH = 240
SPARE = re.compile(r"^spare_([a-z]+\d+(?:x\d+)?)_")
GRID_CLUSTER = re.compile(r"^b\d+x\d+$")
FONT = "DejaVu Sans"

UNITS = [
    ("u_link_receiver", "link receiver", (31, 119, 180)),
    ("u_fast_command", "fast command", (23, 190, 207)),
    ("u_hit_map", "hit-map builder", (44, 160, 44)),
    ("u_coincidence", "coincidence array", (255, 127, 14)),
    ("u_stub_selector", "stub selector", (214, 39, 40)),
    ("u_latency_ring", "latency ring", (148, 103, 189)),
    ("u_memory_bist", "memory BIST", (140, 86, 75)),
    ("u_config_ring", "register ring", (227, 119, 194)),
    ("u_clock_reset", "clocks and resets", (188, 189, 34)),
]
UNIT_COLOUR = {unit: colour for unit, _, colour in UNITS}
BUFFER_COLOUR = (150, 150, 150)
CORE_SUPPLY_COLOUR = (60, 60, 60)
PAD_SUPPLY_COLOUR = (175, 175, 175)
SPACER_COLOUR = (228, 228, 228)
MACRO_FILL = (226, 214, 240)

# cells that the layout flow adds: clock tree, repair, hold and antenna cells, scan-out muxes
FLOW_CELL = re.compile(r"^(clkbuf_|clk_|rebuffer|hold|fanout|max_cap|load_slew|ANTENNA_|scan_out_mux_)|_hold\d+$")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_\w+$")

# the unit that each signal pad serves, by its port
PAD_UNITS = [
    (re.compile(r"^(hit_clk|hit_data|hit_cmd)"), "u_link_receiver"),
    (re.compile(r"^(stub_data|out_clk)"), "u_stub_selector"),
    (re.compile(r"^ro_data"), "u_latency_ring"),
    (re.compile(r"^ring_"), "u_config_ring"),
    (re.compile(r"^(clk|rst_n)$"), "u_clock_reset"),
]

# data flow, drawn between the centres of the units and of pad groups
FLOW = [
    ("pads:hit_link:west", "u_link_receiver"),
    ("pads:hit_link:south", "u_link_receiver"),
    ("u_link_receiver", "u_hit_map"),
    ("u_hit_map", "u_coincidence"),
    ("u_coincidence", "u_stub_selector"),
    ("u_stub_selector", "pads:stub:east"),
    ("u_stub_selector", "u_latency_ring"),
    ("u_latency_ring", "pads:readout:east"),
]
PAD_GROUPS = [
    (re.compile(r"^(hit_clk|hit_data|hit_cmd)"), "hit_link"),
    (re.compile(r"^(stub_data|out_clk)"), "stub"),
    (re.compile(r"^ro_data"), "readout"),
]

# pad sides; a label must not end in brackets, which the converter takes for a frame range
SIDES = [
    ("west", "hit_data[19:0], hit_clk"),
    ("south", "hit_cmd, hit_data[39:20]"),
    ("east", "stub_data[17:0], ro_data[1:0], out_clk"),
    ("north", "clk, resets, ring, test, supplies"),
]


class PictureError(Exception):
    pass


def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PictureError(f"cannot read {path}: {error.strerror}")
        macro = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    if not sizes:
        raise PictureError("the LEF files hold no macro")
    return sizes, classes


def statements(stream):
    """DEF statements of a section, as word lists, up to its END line."""
    words = []
    for line in stream:
        if not words and line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise PictureError("the DEF ends inside a section")


def read_def(path, sizes):
    units = die = None
    rows = []
    components = {}
    connections = collections.defaultdict(dict)
    try:
        stream = open(path)
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                for statement in statements(stream):
                    name, master = statement[1], statement[2]
                    if FILL_CELL.match(master):
                        continue
                    if master not in sizes:
                        raise PictureError(f"{path}: {name} is a {master}, which no LEF defines")
                    if "(" not in statement:
                        raise PictureError(f"{path}: {name} is not placed")
                    at = statement.index("(")
                    components[name] = (master, float(statement[at + 1]), float(statement[at + 2]), statement[at + 4])
            elif words[0] == "NETS":
                for statement in statements(stream):
                    net = statement[1]
                    position = 2
                    while position + 3 < len(statement) and statement[position] == "(":
                        instance, pin, close = statement[position + 1:position + 4]
                        if close != ")":
                            break
                        if instance in components:
                            connections[instance][pin] = net
                        position += 4
    if units is None or die is None or not rows:
        raise PictureError(f"{path}: no units, die area or rows")
    if not components:
        raise PictureError(f"{path}: no placed component")
    scale = 1.0 / units
    pitch = min((b - a for a, b in zip(sorted({y for _, y, _, _ in rows}), sorted({y for _, y, _, _ in rows})[1:])),
                default=0.0)
    core = (min(x for x, _, _, _ in rows) * scale, min(y for _, y, _, _ in rows) * scale,
            max(x + count * step for x, _, count, step in rows) * scale,
            (max(y for _, y, _, _ in rows) + pitch) * scale)
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, (x * scale, y * scale, x * scale + width, y * scale + height))
    instances = {name: (master, connections.get(name, {})) for name, (master, _) in boxes.items()}
    return tuple(value * scale for value in die), core, boxes, instances


def pad_port(name):
    match = re.match(r"^(?:IO_BOND_)?u_pad_(.+)$", name)
    if not match:
        return None
    return re.sub(r"_(\d+)$", r"[\1]", match.group(1))


def pad_colour(name, master):
    if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
        return CORE_SUPPLY_COLOUR
    if master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        return PAD_SUPPLY_COLOUR
    port = pad_port(name) or ""
    for pattern, unit in PAD_UNITS:
        if pattern.match(port):
            return UNIT_COLOUR[unit]
    return BUFFER_COLOUR


def spare_clusters(boxes):
    """Centre of each spare cluster, and whether it stands on the base grid."""
    members = collections.defaultdict(list)
    for name, (_, box) in boxes.items():
        match = SPARE.match(name)
        if match:
            members[match.group(1)].append(box)
    clusters = []
    for cluster, cluster_boxes in sorted(members.items()):
        x = sum((box[0] + box[2]) / 2 for box in cluster_boxes) / len(cluster_boxes)
        y = sum((box[1] + box[3]) / 2 for box in cluster_boxes) / len(cluster_boxes)
        clusters.append((x, y, bool(GRID_CLUSTER.match(cluster))))
    return clusters


def classify(boxes, instances, classes):
    """Core cells as {name: unit or None}, with flow cells as None, and the pad-ring and macro instances."""
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append(name)
    units = attribute(instances, drivers, loads, "u_core")
    cells, pads, macros = {}, [], []
    for name, (master, box) in boxes.items():
        kind = classes.get(master, "")
        if SPARE.match(name):
            continue
        if SRAM.match(master):
            macros.append((name, box))
        elif kind.startswith("PAD") or master.startswith("bondpad"):
            pads.append((name, master, box))
        elif kind.startswith("CORE"):
            cells[name] = None if FLOW_CELL.search(name) else units[name]
    return cells, pads, macros


class Frame:
    """Die coordinates in um to picture pixels, north up."""

    def __init__(self, die):
        self.die = die
        self.scale = DIE_PIXELS / max(die[2] - die[0], die[3] - die[1])
        self.left = SIDE_MARGIN
        self.top = TITLE_HEIGHT + SIDE_MARGIN

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def rect(self, box):
        return self.x(box[0]), self.y(box[3]), (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale


def raster(frame, width, height, boxes, cells):
    """Each bin takes the colour of the unit with the most cell area in it, paler where the cells are sparse."""
    area = collections.defaultdict(collections.Counter)
    for name, unit in cells.items():
        box = boxes[name][1]
        column = int(frame.x((box[0] + box[2]) / 2)) // BIN
        row = int(frame.y((box[1] + box[3]) / 2)) // BIN
        area[(column, row)][unit] += (box[2] - box[0]) * (box[3] - box[1])
    bin_area = (BIN / frame.scale) ** 2
    pixels = bytearray(b"\xff" * (width * height * 3))
    for (column, row), by_unit in area.items():
        unit, _ = by_unit.most_common(1)[0]
        colour = BUFFER_COLOUR if unit is None else UNIT_COLOUR.get(unit, BUFFER_COLOUR)
        weight = min(1.0, 0.3 + 1.6 * sum(by_unit.values()) / bin_area)
        shade = bytes(round(255 + (value - 255) * weight) for value in colour)
        for y in range(row * BIN, min(height, (row + 1) * BIN)):
            for x in range(column * BIN, min(width, (column + 1) * BIN)):
                at = (y * width + x) * 3
                pixels[at:at + 3] = shade
    return pixels


def hex_colour(colour):
    return "#%02x%02x%02x" % colour


def side(box, core):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if x < core[0]:
        return "west"
    if x > core[2]:
        return "east"
    return "south" if y < core[1] else "north"


def centres(frame, core, boxes, cells, pads):
    """Area-weighted centre of each unit's cells, and the centre of each group of signal pads on a side."""
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, unit in cells.items():
        if unit is None:
            continue
        box = boxes[name][1]
        weight = (box[2] - box[0]) * (box[3] - box[1])
        total = sums[unit]
        total[0] += weight * (box[0] + box[2]) / 2
        total[1] += weight * (box[1] + box[3]) / 2
        total[2] += weight
    for name, master, box in pads:
        port = pad_port(name)
        if not port or not master.startswith("sg13g2_IOPad"):
            continue
        for pattern, group in PAD_GROUPS:
            if pattern.match(port):
                total = sums[f"pads:{group}:{side(box, core)}"]
                total[0] += (box[0] + box[2]) / 2
                total[1] += (box[1] + box[3]) / 2
                total[2] += 1
    return {key: (frame.x(x / weight), frame.y(y / weight)) for key, (x, y, weight) in sums.items() if weight}


def arrow(start, end, inset):
    """An arrow as filled polygons, black on a white halo, since the converter's SVG renderer draws lines one
    pixel wide whatever their stroke width."""
    dx, dy = end[0] - start[0], end[1] - start[1]
    length = max((dx * dx + dy * dy) ** 0.5, 1e-6)
    ux, uy = dx / length, dy / length
    x0, y0 = start[0] + ux * inset, start[1] + uy * inset
    x1, y1 = end[0] - ux * inset, end[1] - uy * inset
    shapes = []
    for colour, grow in (("white", 1.5), ("black", 0.0)):
        half, head, wing = 1.2 + grow, 11 + 2 * grow, 5 + grow
        tip = (x1 + ux * grow, y1 + uy * grow)
        base = (tip[0] - head * ux, tip[1] - head * uy)
        start_x, start_y = x0 - ux * grow, y0 - uy * grow
        shaft = [(start_x - uy * half, start_y + ux * half), (base[0] - uy * half, base[1] + ux * half),
                 (base[0] + uy * half, base[1] - ux * half), (start_x + uy * half, start_y - ux * half)]
        point = [tip, (base[0] - uy * wing, base[1] + ux * wing), (base[0] + uy * wing, base[1] - ux * wing)]
        for polygon in (shaft, point):
            points = " ".join(f"{x:.1f},{y:.1f}" for x, y in polygon)
            shapes.append(f'<polygon points="{points}" fill="{colour}"/>\n')
    return "".join(shapes)


def text(x, y, string, size=12, anchor="start", weight="normal", colour="black"):
    return (f'<text x="{x:.1f}" y="{y:.1f}" font-family="{FONT}" font-size="{size}" font-weight="{weight}" '
            f'text-anchor="{anchor}" fill="{colour}">{string}</text>\n')


def spare_mark(frame, x, y, on_grid):
    cx, cy = frame.x(x), frame.y(y)
    fill = "#f5d000" if on_grid else "#000000"
    return (f'<rect x="{cx - 3.5:.1f}" y="{cy - 3.5:.1f}" width="7" height="7" fill="{fill}" stroke="black" '
            f'stroke-width="1.2"/>\n')


def overlay(frame, width, height, die, core, pads, macros, points, source, clusters):
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
           f'viewBox="0 0 {width} {height}">\n']
    svg.append(text(frame.left, 20, "Watton-SF floorplan", size=16, weight="bold"))

    # die, core and pad ring
    x, y, w, h = frame.rect(die)
    svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="none" stroke="black" '
               f'stroke-width="1"/>\n')
    x, y, w, h = frame.rect(core)
    svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="none" stroke="#707070" '
               f'stroke-width="0.8" stroke-dasharray="3,2"/>\n')
    for name, master, box in sorted(pads, key=lambda pad: pad[1].startswith("bondpad")):
        x, y, w, h = frame.rect(box)
        if master.startswith("bondpad"):
            colour = pad_colour(name, "")
            svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{hex_colour(colour)}" '
                       f'stroke="black" stroke-width="0.6"/>\n')
        elif master.startswith("sg13g2_IOPad"):
            colour = pad_colour(name, master)
            svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{hex_colour(colour)}" '
                       f'fill-opacity="0.45" stroke="black" stroke-width="0.4"/>\n')
        else:
            svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" '
                       f'fill="{hex_colour(SPACER_COLOUR)}" stroke="#a0a0a0" stroke-width="0.4"/>\n')

    # macros
    for name, box in sorted(macros):
        x, y, w, h = frame.rect(box)
        svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{hex_colour(MACRO_FILL)}" '
                   f'stroke="#3c2a5a" stroke-width="1.2"/>\n')
        label = re.search(r"u_(ring|derand)_bank(\d)", name)
        caption = f"{'ring' if label.group(1) == 'ring' else 'derandomizer'} bank {label.group(2)}" if label else name
        svg.append(text(x + w / 2, y + h / 2 + 4, caption, size=10, anchor="middle", colour="#3c2a5a"))

    # spare clusters
    for x, y, on_grid in clusters:
        svg.append(spare_mark(frame, x, y, on_grid))

    # data flow
    missing = [key for pair in FLOW for key in pair if key not in points]
    if missing:
        raise PictureError(f"no cells or pads for {', '.join(sorted(set(missing)))}")
    for start, end in FLOW:
        svg.append(arrow(points[start], points[end], 8))

    # north and south labels; the rotated ones of west and east are set by the converter
    middle_x = frame.x((die[0] + die[2]) / 2)
    labels = dict(SIDES)
    svg.append(text(middle_x, frame.y(die[3]) - 8, f"north: {labels['north']}", size=11, anchor="middle"))
    svg.append(text(middle_x, frame.y(die[1]) + 17, f"south: {labels['south']}", size=11, anchor="middle"))

    # legend
    x0 = frame.x(die[2]) + SIDE_MARGIN + 14
    y = frame.top + 4
    svg.append(text(x0, y, "Core cells and signal pads", size=12, weight="bold"))
    y += 8
    rows = [(colour, label, "cell") for _, label, colour in UNITS]
    rows.append((BUFFER_COLOUR, "clock tree, repair, hold buffers", "cell"))
    rows.append((MACRO_FILL, "SRAM macro (latency ring)", "macro"))
    rows.append((CORE_SUPPLY_COLOUR, "VDD and VSS pads", "pad"))
    rows.append((PAD_SUPPLY_COLOUR, "IOVDD and IOVSS pads", "pad"))
    rows.append((SPACER_COLOUR, "corner and filler cells", "spacer"))
    for colour, label, kind in rows:
        y += 20
        stroke = {"macro": "#3c2a5a", "spacer": "#a0a0a0"}.get(kind, "black")
        svg.append(f'<rect x="{x0}" y="{y - 11}" width="22" height="13" fill="{hex_colour(colour)}" stroke="{stroke}" '
                   f'stroke-width="0.6"/>\n')
        svg.append(text(x0 + 30, y, label, size=12))
    if clusters:
        for on_grid, label in ((True, "spare cluster, base grid"), (False, "spare cluster, added in a unit")):
            y += 20
            fill = "#f5d000" if on_grid else "#000000"
            svg.append(f'<rect x="{x0 + 7.5}" y="{y - 8}" width="7" height="7" fill="{fill}" stroke="black" '
                       f'stroke-width="1.2"/>\n')
            svg.append(text(x0 + 30, y, label, size=12))
    y += 26
    svg.append(arrow((x0 - 6, y - 4), (x0 + 34, y - 4), 0))
    svg.append(text(x0 + 40, y, "data flow", size=12))
    y += 30
    for line in ("A pad cell takes the colour of the", "unit it serves. Pale areas hold",
                 "sparse cells. Dashed: core area."):
        svg.append(text(x0, y, line, size=11, colour="#404040"))
        y += 15

    svg.append(text(8, height - 6, f"Generated by scripts/floorplan_picture.py (make floorplan-picture) from {source}",
                    size=10, colour="#606060"))
    svg.append("</svg>\n")
    return "".join(svg)


def main():
    parser = argparse.ArgumentParser(description="floorplan picture: SRAM macros, core cells by unit, pad ring")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--converter", default="magick", help="ImageMagick command that renders the SVG")
    parser.add_argument("--colours", type=int, default=96, help="palette size of the PNG")
    args = parser.parse_args()
    try:
        sizes, classes = read_lefs(args.lef)
        die, core, boxes, instances = read_def(args.def_file, sizes)
        cells, pads, macros = classify(boxes, instances, classes)
        if not macros:
            raise PictureError(f"{args.def_file}: no SRAM macro")
        if not any(master.startswith("sg13g2_IOPad") for _, master, _ in pads):
            raise PictureError(f"{args.def_file}: no pad cell")
        drawn = collections.Counter(cells.values())
        empty = [unit for unit, _, _ in UNITS if not drawn[unit]]
        if empty:
            raise PictureError(f"{args.def_file}: no cells of {', '.join(empty)}")
        frame = Frame(die)
        width = SIDE_MARGIN * 2 + DIE_PIXELS + LEGEND_WIDTH
        height = TITLE_HEIGHT + SIDE_MARGIN * 2 + DIE_PIXELS + FOOTER_HEIGHT
        pixels = raster(frame, width, height, boxes, cells)
        points = centres(frame, core, boxes, cells, pads)
        clusters = spare_clusters(boxes)
        source = os.path.relpath(args.def_file) if not os.path.isabs(args.def_file) else args.def_file
        drawing = overlay(frame, width, height, die, core, pads, macros, points, source, clusters)
    except PictureError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    with tempfile.TemporaryDirectory() as folder:
        base = os.path.join(folder, "cells.ppm")
        with open(base, "wb") as stream:
            stream.write(b"P6 %d %d 255\n" % (width, height) + bytes(pixels))
        vector = os.path.join(folder, "overlay.svg")
        with open(vector, "w") as stream:
            stream.write(drawing)
        # The converter's own SVG renderer misplaces rotated text, so these two labels are rotated as images.
        labels = dict(SIDES)
        shift = round(frame.y((die[1] + die[3]) / 2) - height / 2)
        command = [args.converter, base, "-background", "none", vector, "-composite"]
        for label, angle, left in ((f"west: {labels['west']}", -90, 6),
                                   (f"east: {labels['east']}", 90, round(frame.x(die[2])) + 6)):
            command += ["(", "-background", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "11",
                        f"label:{label}", "-rotate", str(angle), ")", "-gravity", "West", "-geometry",
                        f"+{left}{shift:+d}", "-composite"]
        command += ["-dither", "None", "-colors", str(args.colours), "-strip", f"png8:{args.png}"]
        if os.path.exists(args.png):
            os.remove(args.png)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(args.png):
            print(f"error: {' '.join(command[:1])} failed: {result.stderr.strip()}", file=sys.stderr)
            return 1
    counts = ", ".join(f"{unit} {drawn[unit]}" for unit, _, _ in UNITS)
    print(f"{args.png}: {width} x {height} px, {len(macros)} macros, {len(pads)} pad-ring cells, "
          f"{sum(drawn.values())} core cells ({counts}, flow cells {drawn[None]}), {len(clusters)} spare clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
