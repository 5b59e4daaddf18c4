#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import Counter

SIDES = ["north", "east", "south", "west"]
BOND_PREFIX = "IO_BOND_"
PAD_PREFIX = "sg13g2_IOPad"
DIRECTIONS = {"in": "input", "out": "output", "inout": "inout"}
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8, "nine": 9,
           "ten": 10, "eleven": 11, "twelve": 12}
SUPPLY = r"(?:IO)?V(?:DD|SS)"
SIDE = "(north|east|south|west)"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# sort keys that grow clockwise along each side, seen from above
CLOCKWISE = {
    "north": lambda x, y: x,
    "east": lambda x, y: -y,
    "south": lambda x, y: -x,
    "west": lambda x, y: y,
}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number") from None


# lef sizes
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line_number, line in enumerate(lef, 1):
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path} line {line_number}: unparsed SIZE")
                    where = f"{path} line {line_number}"
                    sizes[macro] = (number(words[1], where), number(words[3], where))
                elif words[:2] == ["END", macro]:
                    macro = None
    return sizes


# def sections
def points(words, where):
    found = []
    for index, word in enumerate(words):
        if word == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise Unreadable(f"{where}: unparsed point")
            found.append((number(words[index + 1], where), number(words[index + 2], where)))
    return found


def placement(words, where):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = points(words[index + 1:index + 5], where)
            if len(location) != 1 or index + 5 >= len(words) or words[index + 5] not in ORIENTATIONS:
                raise Unreadable(f"{where}: unparsed placement")
            (x, y), = location
            return x, y, words[index + 5]
    raise Unreadable(f"{where}: not placed")


def read_component(layout, words, where):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{where}: unparsed component")
    name, master = words[1], words[2]
    if name.startswith(BOND_PREFIX):
        layout["bonds"][name] = (master, *placement(words, where))
    elif master.startswith(PAD_PREFIX):
        layout["pads"][name] = (master, *placement(words, where))


def read_pin(layout, words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: unparsed pin")
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": [], "where": where}
    port = None
    groups = " ".join(words[2:]).split("+")
    if groups[0].strip():
        raise Unreadable(f"{where}: unparsed pin")
    for group in groups[1:]:
        fields = group.split()
        if not fields:
            raise Unreadable(f"{where}: empty pin field")
        keyword = fields[0]
        if keyword in ("NET", "DIRECTION", "USE") and len(fields) == 2:
            pin[keyword.lower()] = fields[1]
        elif keyword == "PORT" or (keyword == "LAYER" and port is None):
            port = {"rects": [], "place": None}
            pin["ports"].append(port)
        if keyword == "LAYER":
            corners = points(fields, where)
            if len(corners) != 2:
                raise Unreadable(f"{where}: unparsed pin shape")
            port["rects"].append(corners)
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise Unreadable(f"{where}: pin placed before its shape")
            port["place"] = placement(fields, where)
    if pin["net"] is None:
        raise Unreadable(f"{where}: pin without a net")
    layout["pins"][words[1]] = pin


def read_special_net(layout, words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: unparsed special net")
    connections = words[2:]
    if len(connections) % 4:
        raise Unreadable(f"{where}: unparsed connection list")
    for index in range(0, len(connections), 4):
        opening, component, pin, closing = connections[index:index + 4]
        if opening != "(" or closing != ")":
            raise Unreadable(f"{where}: unparsed connection list")
        if component not in ("*", "PIN"):
            layout["connections"].setdefault(component, set()).add((pin, words[1]))


SECTIONS = {"COMPONENTS": read_component, "PINS": read_pin, "SPECIALNETS": read_special_net}


def read_def(path):
    layout = {"dbu": None, "die": None, "pads": {}, "bonds": {}, "pins": {}, "connections": {}}
    section = None
    done = set()
    statement = []
    counted = declared = start = 0
    keep = True
    with open(path) as def_file:
        for line_number, line in enumerate(def_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {line_number}"
            if section is None:
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                        raise Unreadable(f"{where}: unparsed UNITS")
                    layout["dbu"] = number(words[3], where)
                elif words[0] == "DIEAREA":
                    corners = points(words[1:], where)
                    if len(corners) != 2:
                        raise Unreadable(f"{where}: the die area is no rectangle")
                    layout["die"] = corners
                elif words[0] in SECTIONS:
                    section = words[0]
                    if len(words) != 3 or not words[1].isdigit():
                        raise Unreadable(f"{where}: unparsed {section} count")
                    declared, counted = int(words[1]), 0
                elif words[0] == "NETS" and done == set(SECTIONS):
                    break
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Unreadable(f"{where}: END {section} inside a statement")
                if counted != declared:
                    raise Unreadable(f"{where}: {counted} statements in {section}, {declared} declared")
                done.add(section)
                section = None
                continue
            for word in words:
                if not statement:
                    start, keep = line_number, True
                if word == ";":
                    SECTIONS[section](layout, statement, f"{path} line {start}")
                    counted += 1
                    statement = []
                    continue
                # only the connection list of a special net is read, not its wiring
                if section == "SPECIALNETS" and word == "+":
                    keep = False
                if keep:
                    statement.append(word)
    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")
    missing = [name for name in ("dbu", "die") if layout[name] is None] + sorted(set(SECTIONS) - done)
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    return layout


# interface pin table
def heading_at(lines, index):
    return (index + 1 < len(lines) and lines[index].strip() != ""
            and re.fullmatch(r"([-=~^\"'`#*+])\1+", lines[index + 1].strip()) is not None
            and len(lines[index + 1].strip()) >= len(lines[index].strip()))


def list_table(lines, first, last, path):
    rows = []
    indent = None
    for index in range(first, last):
        line = lines[index]
        where = f"{path} line {index + 1}"
        if indent is None:
            if line.strip().startswith(".. list-table::"):
                indent = len(line) - len(line.lstrip())
            continue
        if not line.strip() or (line.strip().startswith(":") and not rows):
            continue
        depth = len(line) - len(line.lstrip())
        if depth <= indent:
            break
        text = line.strip()
        if text.startswith("* - ") or text == "* -":
            rows.append([[text[4:], index + 1]])
        elif text.startswith("- ") and rows:
            rows[-1].append([text[2:], index + 1])
        elif rows:
            rows[-1][-1][0] += " " + text
        else:
            raise Unreadable(f"{where}: unparsed table line")
    if indent is None:
        raise Unreadable(f"{path}: no list-table in the Pins section")
    return rows


def read_place(text, where):
    match = re.fullmatch(rf"{SIDE}( centre)?(?: \((.+)\))?", text)
    if not match:
        raise Unreadable(f"{where}: unparsed side '{text}'")
    side, centre, remark = match.groups()
    places = [("centre", None)] if centre else []
    if remark:
        end = re.fullmatch(rf"{SIDE} end", remark)
        middle = re.fullmatch(r"middle of the (\w+) lines", remark)
        if end:
            places.append(("end", end.group(1)))
        elif middle:
            places.append(("middle", middle.group(1)))
        else:
            raise Unreadable(f"{where}: unparsed position '{remark}'")
    return side, text, places


def read_row(row, columns, path, expected):
    pin, pin_line = row[columns["Pin"]]
    direction, direction_line = row[columns["Dir"]]
    cell_side, cell_line = row[columns["Pad cell and side"]]
    match = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", pin)
    if not match:
        raise Unreadable(f"{path} line {pin_line}: unparsed pin '{pin}'")
    name, high, low = match.groups()
    if direction not in DIRECTIONS:
        raise Unreadable(f"{path} line {direction_line}: unparsed direction '{direction}'")
    where = f"{path} line {cell_line}"
    match = re.fullmatch(r"(\w+), (.+)", cell_side)
    if not match:
        raise Unreadable(f"{where}: unparsed pad cell and side '{cell_side}'")
    cell, sides = match.groups()
    bits = [None] if high is None else list(range(int(high), int(low) - 1, -1 if int(high) >= int(low) else 1))

    # a bus may be split over sides, as in "[19:0] west, [39:20] south"
    places = {}
    if sides.startswith("["):
        pieces = sides.split(", ")
        for piece in pieces:
            match = re.fullmatch(rf"\[(\d+):(\d+)\] {SIDE}", piece)
            if not match or high is None:
                raise Unreadable(f"{where}: unparsed bit range '{piece}'")
            first, second = sorted((int(match.group(1)), int(match.group(2))))
            for bit in range(first, second + 1):
                if bit in places or bit not in bits:
                    raise Unreadable(f"{where}: bit {bit} of {name} placed twice or outside the bus")
                places[bit] = (match.group(3), match.group(3), [])
        if sorted(places) != sorted(bits):
            raise Unreadable(f"{where}: the bit ranges do not cover {pin}")
    else:
        places = {bit: read_place(sides, where) for bit in bits}

    for bit in bits:
        signal = name if bit is None else f"{name}[{bit}]"
        if signal in expected:
            raise Unreadable(f"{where}: {signal} listed twice")
        side, text, positions = places[bit]
        expected[signal] = {"direction": DIRECTIONS[direction], "cell": cell, "side": side, "text": text,
                            "positions": positions}


def read_supplies(text, path):
    match = re.search(r"The supply pads are (.+?)\.(?:\s|$)", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no sentence on the supply pads in the Pins section")
    sentence = " ".join(match.group(1).split())
    where = f"{path}: supply sentence '{sentence}'"
    group = re.compile(rf"(?P<kinds>\w+ {SUPPLY}(?: and \w+ {SUPPLY})*)(?: for the [\w ]+?)?"
                       rf"(?: \((?P<each>[^)]*)\)| on the (?P<side>\w+) side)")
    counts = Counter()
    position = 0
    while position < len(sentence):
        match = group.match(sentence, position)
        if not match:
            raise Unreadable(f"{where}: unparsed from '{sentence[position:]}'")
        position = match.end()
        if sentence.startswith(" and ", position):
            position += len(" and ")
        totals = {}
        for count, kind in re.findall(rf"(\w+) ({SUPPLY})", match.group("kinds")):
            if count not in NUMBERS:
                raise Unreadable(f"{where}: unparsed count '{count}'")
            totals[kind] = NUMBERS[count]
        if match.group("side"):
            for kind, total in totals.items():
                counts[kind, match.group("side")] += total
            continue
        clause = r"(\w+) of each on the ([a-z, ]+?) sides?"
        if not re.fullmatch(rf"{clause}(?: and {clause})*", match.group("each")):
            raise Unreadable(f"{where}: unparsed '{match.group('each')}'")
        placed = Counter()
        for count, sides in re.findall(rf"{clause}(?= and |$)", match.group("each")):
            if count not in NUMBERS:
                raise Unreadable(f"{where}: unparsed count '{count}'")
            for side in re.split(r", | and ", sides):
                if side not in SIDES:
                    raise Unreadable(f"{where}: unparsed side '{side}'")
                for kind in totals:
                    counts[kind, side] += NUMBERS[count]
                    placed[kind] += NUMBERS[count]
        if placed != Counter(totals):
            raise Unreadable(f"{where}: the pads per side do not add up to {dict(totals)}")
    return counts


def read_interface(path):
    text = open(path).read()
    lines = text.splitlines()
    starts = [index for index in range(len(lines)) if lines[index].strip() == "Pins" and heading_at(lines, index)]
    if len(starts) != 1:
        raise Unreadable(f"{path}: {len(starts)} sections named Pins")
    first = starts[0] + 2
    last = next((index for index in range(first, len(lines)) if heading_at(lines, index)), len(lines))

    rows = list_table(lines, first, last, path)
    if not rows:
        raise Unreadable(f"{path}: the pin table is empty")
    header = [cell for cell, _ in rows[0]]
    columns = {title: header.index(title) for title in ("Pin", "Dir", "Pad cell and side") if title in header}
    if len(columns) != 3:
        raise Unreadable(f"{path} line {rows[0][0][1]}: unparsed pin table header {header}")
    expected = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise Unreadable(f"{path} line {row[0][1]}: {len(row)} cells, the header has {len(header)}")
        read_row(row, columns, path, expected)

    match = re.search(r"(\d+) signal pads and (\d+) supply pads", " ".join(text.split()))
    if not match:
        raise Unreadable(f"{path}: no count of signal and supply pads")
    totals = (int(match.group(1)), int(match.group(2)))
    return expected, read_supplies("\n".join(lines[first:last]), path), totals


# layout geometry
def box(master, x, y, orient, sizes, dbu, where):
    if master not in sizes:
        raise Unreadable(f"{where}: no LEF size for {master}")
    width, height = (size * dbu for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def nearest_side(point, die):
    x, y = point
    distances = {"west": x - die[0][0], "east": die[1][0] - x, "south": y - die[0][1], "north": die[1][1] - y}
    ranked = sorted(distances, key=distances.get)
    if distances[ranked[0]] == distances[ranked[1]]:
        return None
    return ranked[0]


def turn(point, orient):
    x, y = point
    if orient.startswith("F"):
        x = -x
    for _ in range({"N": 0, "W": 1, "S": 2, "E": 3}[orient[-1]]):
        x, y = -y, x
    return x, y


def pin_rects(pin):
    rects = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise Unreadable(f"{pin['where']}: pin port not placed")
        x, y, orient = port["place"]
        for corners in port["rects"]:
            (x1, y1), (x2, y2) = (turn(corner, orient) for corner in corners)
            rects.append((x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return rects


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def build_table(layout, sizes, failures):
    dbu = layout["dbu"]
    die = layout["die"]
    pins = layout["pins"]
    rows = []
    bonds_used = set()
    for pad, (master, x, y, orient) in sorted(layout["pads"].items()):
        bond = BOND_PREFIX + pad
        if bond not in layout["bonds"]:
            failures.append(f"{pad} has no bond pad {bond}")
            continue
        bonds_used.add(bond)
        pad_box = box(master, x, y, orient, sizes, dbu, pad)
        bond_box = box(*layout["bonds"][bond], sizes, dbu, bond)
        if not touching(pad_box, bond_box):
            failures.append(f"{bond} does not touch its pad {pad}")
        bond_centre = centre(bond_box)
        side = nearest_side(bond_centre, die)
        if side is None or nearest_side(centre(pad_box), die) != side:
            failures.append(f"{pad} and {bond} lie on no single side of the die")
            continue

        nets = layout["connections"].get(bond, set())
        if len(nets) != 1:
            failures.append(f"{bond} is on {len(nets)} supply or pad nets, not one")
            continue
        (_, net), = nets
        pin = pins.get(net)
        if pin is None:
            failures.append(f"net {net} of {bond} has no port")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            direction = "supply"
            if master[len(PAD_PREFIX):].upper() != net:
                failures.append(f"supply pad {pad} ({master}) is on net {net}")
        else:
            direction = (pin["direction"] or "").lower()
            if ("pad", net) not in layout["connections"].get(pad, set()):
                failures.append(f"port {net} reaches {bond} but not the pad pin of {pad}")
            rects = pin_rects(pin)
            if len(rects) != 1:
                failures.append(f"port {net} has {len(rects)} pin shapes, not one")
            elif centre(rects[0]) != bond_centre or not inside(rects[0], bond_box):
                failures.append(f"the pin of port {net} is not centred on {bond}")
        rows.append({"pad": pad, "signal": net, "direction": direction, "side": side, "cell": master,
                     "x": bond_centre[0] / dbu, "y": bond_centre[1] / dbu})

    for bond in sorted(set(layout["bonds"]) - bonds_used):
        failures.append(f"{bond} belongs to no pad")
    bond_masters = sorted({master for master, *_ in layout["bonds"].values()})
    if len(bond_masters) > 1:
        failures.append(f"bond pads of several cells: {', '.join(bond_masters)}")
    signals = Counter(row["signal"] for row in rows if row["direction"] != "supply")
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            bond_boxes = [box(*layout["bonds"][BOND_PREFIX + row["pad"]], sizes, dbu, row["pad"])
                          for row in rows if row["signal"] == name]
            if not all(any(inside(rect, bond_box) for bond_box in bond_boxes) for rect in pin_rects(pin)):
                failures.append(f"a pin of supply port {name} is on none of its bond pads")
        elif signals[name] != 1:
            failures.append(f"port {name} has {signals[name]} pads, not one")

    for side in SIDES:
        order = sorted((row for row in rows if row["side"] == side),
                       key=lambda row: CLOCKWISE[side](row["x"], row["y"]))
        for index, row in enumerate(order, 1):
            row["order"] = index
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["order"]))
    return rows


# comparison with the interface
def short(cell):
    return cell.removeprefix("sg13g2_")


def along(row):
    return {"north": row["x"], "south": row["x"], "east": row["y"], "west": row["y"]}[row["side"]]


def position_holds(row, position, rows, die):
    kind, value = position
    same_side = [other for other in rows if other["side"] == row["side"]]
    signals = [other for other in same_side if other["direction"] != "supply"]
    if kind == "centre":
        middle = {"north": (die[0][0] + die[1][0]) / 2, "south": (die[0][0] + die[1][0]) / 2,
                  "east": (die[0][1] + die[1][1]) / 2, "west": (die[0][1] + die[1][1]) / 2}[row["side"]]
        return min(same_side, key=lambda other: abs(along(other) - middle))["pad"] == row["pad"]
    if kind == "end":
        increasing = value in ("north", "east")
        axis = {"north": "y", "south": "y", "east": "x", "west": "x"}[value]
        if axis == ("x" if row["side"] in ("north", "south") else "y"):
            ranked = sorted(signals, key=along, reverse=increasing)
            group = [other for other in signals if other["bus"] == row["bus"]]
            return row in ranked[:len(group)]
        return False
    neighbours = [along(other) for other in signals if other["bus"].split("_")[0] == value]
    return bool(neighbours) and min(neighbours) < along(row) < max(neighbours)


def compare(rows, expected, supplies, totals, pads, die, dbu, failures):
    layout_die = [(x / dbu, y / dbu) for x, y in die]
    for row in rows:
        row["bus"] = row["signal"].split("[")[0]
    by_signal = {row["signal"]: row for row in rows if row["direction"] != "supply"}
    for signal in sorted(set(expected) | set(by_signal)):
        want = expected.get(signal)
        have = by_signal.get(signal)
        if want is None:
            failures.append(f"{signal}: interface none, layout {have['direction']} {short(have['cell'])} {have['side']}")
            continue
        wanted = f"{want['direction']} {want['cell']} {want['text']}"
        if have is None:
            failures.append(f"{signal}: interface {wanted}, layout none")
            continue
        found = f"{have['direction']} {short(have['cell'])} {have['side']}"
        missed = [position for position in want["positions"]
                  if not position_holds(have, position, rows, layout_die)]
        if (want["direction"], want["cell"], want["side"]) != (have["direction"], short(have["cell"]), have["side"]) \
                or missed:
            if want["side"] == have["side"] and missed:
                found += ", not at that position"
            failures.append(f"{signal}: interface {wanted}, layout {found}")

    placed = Counter((row["signal"], row["side"]) for row in rows if row["direction"] == "supply")
    for kind, side in sorted(set(supplies) | set(placed)):
        if supplies[kind, side] != placed[kind, side]:
            failures.append(f"{kind} pads on the {side} side: interface {supplies[kind, side]}, "
                            f"layout {placed[kind, side]}")

    signal_pads, supply_pads = totals
    if len(expected) != signal_pads or sum(supplies.values()) != supply_pads:
        failures.append(f"the interface counts {signal_pads} signal and {supply_pads} supply pads, its tables "
                        f"{len(expected)} and {sum(supplies.values())}")
    if signal_pads + supply_pads != pads:
        failures.append(f"the interface counts {signal_pads + supply_pads} pads, not {pads}")
    if len(rows) != pads:
        failures.append(f"the layout has {len(rows)} pads with bond pads, not {pads}")


# reStructuredText
def micrometres(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_rst(path, rows, die, dbu, def_path, commit):
    width = micrometres((die[1][0] - die[0][0]) / dbu)
    height = micrometres((die[1][1] - die[0][1]) / dbu)
    signal_count = sum(row["direction"] != "supply" for row in rows)
    bond_width = micrometres(rows[0]["bond_size"][0])
    bond_height = micrometres(rows[0]["bond_size"][1])
    header = ["Pad", "Signal", "Direction", "Side", "Order", "Pad cell", "x (um)", "y (um)"]
    table = [[row["pad"], f"``{row['signal']}``", row["direction"], row["side"], str(row["order"]), row["cell"],
              micrometres(row["x"]), micrometres(row["y"])] for row in rows]
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    rule = " ".join("=" * size for size in widths)

    def line(cells):
        return " ".join(cell.ljust(size) for cell, size in zip(cells, widths)).rstrip()

    paragraphs = [
        f"The Watton-SF die is {width} um by {height} um and has {len(rows)} pads, {signal_count} for signals and "
        f"{len(rows) - signal_count} for supplies.",
        f"Every pad cell has a bond pad of {bond_width} um by {bond_height} um between it and the die edge, and x "
        "and y give the centre of that bond pad, with the origin at the lower left corner of the die. The signal "
        "of a supply pad is its net.",
        "The order counts the pads of a side clockwise in the top view, starting with 1 at the corner where the "
        "side begins: the north side from west to east, the east side from north to south, the south side from "
        "east to west and the west side from south to north.",
    ]
    text = [
        "Watton-SF pinout",
        "================",
        "",
        f"This file is generated by scripts/pinout.py (``make pinout``) from {def_path} of commit {commit}.",
        "",
    ]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, 115) + [""]
    text += [
        rule,
        line(header),
        rule,
        *(line(cells) for cells in table),
        rule,
    ]
    with open(path, "w") as rst:
        rst.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--pads", type=int, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    try:
        sizes = read_sizes(args.lef)
        layout = read_def(args.def_path)
        expected, supplies, totals = read_interface(args.interface)
        rows = build_table(layout, sizes, failures)
    except (OSError, Unreadable) as error:
        print(f"FAIL {error}")
        return 1
    compare(rows, expected, supplies, totals, args.pads, layout["die"], layout["dbu"], failures)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} failures, {args.output} not written")
        return 1

    for row in rows:
        row["bond_size"] = sizes[layout["bonds"][BOND_PREFIX + row["pad"]][0]]
    write_rst(args.output, rows, layout["die"], layout["dbu"], args.def_path, args.commit)
    print(f"PASS {len(rows)} pads agree with the pin table of {args.interface}, {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
