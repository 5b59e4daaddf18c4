#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

MAP_SIZE = 560
MARGIN = 16
TITLE_HEIGHT = 78
BAR_WIDTH = 24
LABEL_WIDTH = 120
SCALE = 2
GAP_FILL_PASSES = 3
MIN_COVERAGE_PCT = 90.0
COVERAGE_TILES = 40

# 5 x 7 glyphs, one row a number, the leftmost column in bit 4
FONT = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x0A, 0x0A, 0x04, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11), " ": (0x00,) * 7,
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C), ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00), "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02), ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00), "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
}

# palette
WHITE, BLACK, GREY, EMPTY, MACRO = range(5)
RAMP_START = 16
RAMP_LEVELS = 240
FIXED_COLOURS = [(255, 255, 255), (0, 0, 0), (96, 96, 96), (225, 225, 225), (255, 255, 255)]
RAMP_ANCHORS = [(0.0, (48, 18, 59)), (0.15, (70, 107, 227)), (0.35, (40, 188, 235)), (0.5, (50, 241, 151)),
                (0.65, (164, 252, 60)), (0.8, (251, 185, 56)), (0.92, (228, 90, 20)), (1.0, (122, 4, 3))]


class MapError(Exception):
    pass


def ramp_colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(RAMP_ANCHORS, RAMP_ANCHORS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP_ANCHORS[-1][1]


def palette():
    colours = FIXED_COLOURS + [(0, 0, 0)] * (RAMP_START - len(FIXED_COLOURS))
    colours += [ramp_colour(level / (RAMP_LEVELS - 1)) for level in range(RAMP_LEVELS)]
    return colours


def write_png(path, width, height, pixels, colours):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(struct.pack("BBB", *colour) for colour in colours)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", plte))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def rectangle(self, left, top, right, bottom, colour):
        for x in range(left, right + 1):
            self.put(x, top, colour)
            self.put(x, bottom, colour)
        for y in range(top, bottom + 1):
            self.put(left, y, colour)
            self.put(right, y, colour)

    def text(self, x, y, string, colour=BLACK):
        for character in string:
            for row, bits in enumerate(FONT[character]):
                for column in range(5):
                    if bits & (0x10 >> column):
                        for dy in range(SCALE):
                            for dx in range(SCALE):
                                self.put(x + column * SCALE + dx, y + row * SCALE + dy, colour)
            x += 6 * SCALE


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    rows = []
    macros = []
    statement = ""
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif in_components and words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    if len(parts) > 2 and parts[2] in sizes:
                        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
                        if match:
                            macros.append((parts[2], float(match.group(1)), float(match.group(2)), match.group(3)))
                    statement = ""
    if units is None or die is None or not rows:
        raise MapError(f"{path}: no units, die area or rows")
    die = tuple(value / units for value in die)
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:]) if b > a), default=0.0)
    core = (min(x for x, _, _, _ in rows) / units, heights[0] / units,
            max(x + count * step for x, _, count, step in rows) / units, (heights[-1] + pitch) / units)
    boxes = []
    for name, x, y, orient in macros:
        width, height = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    return die, core, boxes


def column(header, patterns, path):
    for index, name in enumerate(header):
        if any(re.fullmatch(pattern, name.strip().lower()) for pattern in patterns):
            return index
    raise MapError(f"{path}: no column for {patterns[0]} in the header")


def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise MapError(f"{path} is empty")
    header = [name.strip() for name in lines[0].split(",")]
    x_column = column(header, [r"x.*"], path)
    y_column = column(header, [r"y.*"], path)
    voltage_column = column(header, [r"volt.*", r"v"], path)
    points = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != len(header):
                raise ValueError
            points.append((float(fields[x_column]), float(fields[y_column]), float(fields[voltage_column])))
        except ValueError:
            raise MapError(f"{path} line {number}: unparsed: {line[:80]}")
    if not points:
        raise MapError(f"{path} has a header and no data")
    return points


def coverage_pct(points, core, macros):
    left, bottom, right, top = core
    tile_width = (right - left) / COVERAGE_TILES
    tile_height = (top - bottom) / COVERAGE_TILES
    logic = set()
    for column_index in range(COVERAGE_TILES):
        for row_index in range(COVERAGE_TILES):
            x = left + (column_index + 0.5) * tile_width
            y = bottom + (row_index + 0.5) * tile_height
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                logic.add((column_index, row_index))
    covered = set()
    for x, y, _ in points:
        tile = (int((x - left) / tile_width), int((y - bottom) / tile_height))
        if tile in logic:
            covered.add(tile)
    return 100.0 * len(covered) / len(logic)


def read_grid_power(path):
    """Sum of the instance powers that the sign-off command's drop analysis fed to the grid, in W."""
    text = open(path).read()
    match = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if not match:
        raise MapError(f"{path}: no instance powers")
    values = re.findall(r'"[^"]*" "([-+0-9.eE]+)"', match.group(1))
    if not values:
        raise MapError(f"{path}: no instance powers")
    return sum(float(value) for value in values)


def draw(path, rail, drops, die, core, macros, supply, load=None):
    worst = max(drop for _, _, drop in drops)
    least = min(drop for _, _, drop in drops)
    span = max(worst - least, 1e-9)
    die_left, die_bottom, die_right, die_top = die
    scale = MAP_SIZE / max(die_right - die_left, die_top - die_bottom)
    width = MARGIN + MAP_SIZE + MARGIN + BAR_WIDTH + LABEL_WIDTH
    height = TITLE_HEIGHT + MAP_SIZE + MARGIN
    canvas = Canvas(width, height)

    def pixel(x, y):
        return (MARGIN + int((x - die_left) * scale), TITLE_HEIGHT + MAP_SIZE - 1 - int((y - die_bottom) * scale))

    # worst drop in each pixel, small gaps closed from their neighbours
    cells = {}
    for x, y, drop in drops:
        key = pixel(x, y)
        if drop > cells.get(key, -1.0):
            cells[key] = drop
    for _ in range(GAP_FILL_PASSES):
        grown = {}
        for (x, y), drop in cells.items():
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    key = (x + dx, y + dy)
                    if key not in cells and drop > grown.get(key, -1.0):
                        grown[key] = drop
        cells.update(grown)
    die_box = pixel(die_left, die_top) + pixel(die_right, die_bottom)
    for y in range(die_box[1], die_box[3] + 1):
        for x in range(die_box[0], die_box[2] + 1):
            canvas.put(x, y, EMPTY)
    for (x, y), drop in cells.items():
        if die_box[0] <= x <= die_box[2] and die_box[1] <= y <= die_box[3]:
            canvas.put(x, y, RAMP_START + round((drop - least) / span * (RAMP_LEVELS - 1)))

    # outlines
    canvas.rectangle(*die_box, BLACK)
    canvas.rectangle(*(pixel(core[0], core[3]) + pixel(core[2], core[1])), GREY)
    for left, bottom, right, top in macros:
        canvas.rectangle(*(pixel(left, top) + pixel(right, bottom)), MACRO)

    # colour scale in mV
    bar_left = MARGIN + MAP_SIZE + MARGIN
    for y in range(MAP_SIZE):
        level = round((MAP_SIZE - 1 - y) / (MAP_SIZE - 1) * (RAMP_LEVELS - 1))
        for x in range(bar_left, bar_left + BAR_WIDTH):
            canvas.put(x, TITLE_HEIGHT + y, RAMP_START + level)
    canvas.rectangle(bar_left, TITLE_HEIGHT, bar_left + BAR_WIDTH - 1, TITLE_HEIGHT + MAP_SIZE - 1, BLACK)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = TITLE_HEIGHT + round((1.0 - fraction) * (MAP_SIZE - 1))
        for x in range(bar_left + BAR_WIDTH, bar_left + BAR_WIDTH + 4):
            canvas.put(x, y, BLACK)
        label = f"{(least + fraction * span) * 1000:.2f} mV"
        canvas.text(bar_left + BAR_WIDTH + 6, min(max(y - 7, TITLE_HEIGHT), height - 16), label)

    canvas.text(MARGIN, 8, f"{rail.upper()} STATIC DROP")
    canvas.text(MARGIN, 30, f"WORST {worst * 1000:.2f} mV ({worst / supply * 100:.2f}%), "
                            f"SCALE {least * 1000:.2f} - {worst * 1000:.2f} mV")
    if load:
        watts, factor, limit = load
        canvas.text(MARGIN, 52, f"AT {watts * 1000:.1f} mW, {factor:.2f} X: {factor * worst / supply * 100:.2f}% "
                                f"(LIMIT {limit:g}%)")
    write_png(path, width, height, canvas.pixels, palette())
    return least, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv files")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their outlines")
    parser.add_argument("--supply", type=float, required=True, help="core supply in V")
    parser.add_argument("--power", nargs="+", default=[], help="nets at the supply")
    parser.add_argument("--ground", nargs="+", default=[], help="nets at 0 V")
    parser.add_argument("--png-prefix", required=True, help="PNG of a net is PREFIX + its name in lower case")
    parser.add_argument("--grid-power", help="the drop analysis script of one rail, for the power it was fed")
    parser.add_argument("--factor", type=float, default=1.25, help="load factor of the limit")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit on the drop at that factor")
    args = parser.parse_args()

    rails = [(net, True) for net in args.power] + [(net, False) for net in args.ground]
    if not rails:
        parser.error("no net given")
    load = None
    if args.grid_power:
        try:
            load = (read_grid_power(args.grid_power), args.factor, args.limit_pct)
        except (MapError, OSError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"FIGURE ir_grid_power_mw {load[0] * 1000:.2f}")

    errors = []
    voltages = {}
    for net, _ in rails:
        try:
            voltages[net] = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
        except (MapError, OSError) as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    try:
        die, core, macros = read_def(args.def_path, read_lef_sizes(args.lef))
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    for net, is_power in rails:
        points = voltages[net]
        drops = [(x, y, args.supply - volts if is_power else volts) for x, y, volts in points]
        covered = coverage_pct(points, core, macros)
        least, worst = draw(f"{args.png_prefix}{net.lower()}.png", net, drops, die, core, macros, args.supply, load)
        print(f"FIGURE ir_{net.lower()}_nodes {len(points)}")
        print(f"FIGURE ir_{net.lower()}_logic_coverage_pct {covered:.1f}")
        print(f"FIGURE ir_{net.lower()}_drop_min_mv {least * 1000:.2f}")
        print(f"FIGURE ir_{net.lower()}_drop_worst_mv {worst * 1000:.2f}")
        print(f"FIGURE ir_{net.lower()}_drop_worst_pct {worst / args.supply * 100:.3f}")
        if load:
            scaled = load[1] * worst / args.supply * 100
            print(f"FIGURE ir_{net.lower()}_drop_scaled_pct {scaled:.3f}")
            if scaled > load[2]:
                errors.append(f"{net}: {scaled:.2f}% at {load[1]:g} times the load, over {load[2]:g}%")
        if covered < MIN_COVERAGE_PCT:
            errors.append(f"{net}: nodes in only {covered:.1f}% of the core outside the macros, below {MIN_COVERAGE_PCT:.0f}%")
        if least < -0.01 * args.supply:
            errors.append(f"{net}: a node {-least * 1000:.1f} mV beyond the supply")
    for error in errors:
        print(f"FAIL {error}")
    if not errors:
        print(f"PASS IR maps of {', '.join(net for net, _ in rails)}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
