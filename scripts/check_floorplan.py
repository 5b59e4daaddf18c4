#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MAX_UTILIZATION = 0.60
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOP = "sg13g2_sdfrbp_1"
RING_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
DERAND_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
PAD_PITCH = 80.0
CHAINS = 18

SIDE_PORTS = {
    "west": ["hit_clk"] + [f"hit_data[{bit}]" for bit in range(20)],
    "south": ["hit_cmd"] + [f"hit_data[{bit}]" for bit in range(20, 40)],
    "east": [f"stub_data[{bit}]" for bit in range(18)] + ["out_clk", "ro_data[0]", "ro_data[1]"],
    "north": ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in", "ring_out", "ring_load", "scan_en",
              "test_mode"],
}
SIDE_SUPPLIES = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "south": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "north": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
}
OUTPUT_PADS = {"ring_out": "sg13g2_IOPadOut4mA"}
SUPPLY_PADS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
FLIPPED = {"S", "FS", "E", "FE"}
ROTATED = {"E", "W", "FE", "FW"}

failures = []


def report(rule, ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {message}")
    if not ok:
        failures.append(rule)


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        elif operator != "?=" or name not in settings:
            settings[name] = value
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "rows": [], "blockages": [], "pins": {}, "nets": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        site = match.group(1)
        x, y, columns, step = (float(value) for value in match.groups()[1:])
        design["rows"].append((site, x / units, y / units, x / units + columns * step / units))
    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [float(value) / units for value in words[index + 1:index + 5]]
        design["components"][unescape(words[1])] = component
    for words in statements(section("BLOCKAGES")):
        if words[:2] != ["-", "PLACEMENT"] or "RECT" not in words:
            continue
        index = words.index("RECT")
        box = [float(words[index + offset]) / units for offset in (2, 3, 6, 7)]
        kind = "soft" if "SOFT" in words else ("partial" if "PARTIAL" in words else "hard")
        design["blockages"].append((kind, box))
    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        design["pins"][unescape(words[1])] = location
    for name in ("NETS", "SPECIALNETS"):
        for words in statements(section(name)):
            if words[0] != "-":
                continue
            terminals = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            net = design["nets"].setdefault(unescape(words[1]), [])
            net.extend((unescape(inst), unescape(pin)) for inst, pin in terminals
                       if not re.fullmatch(r"-?\d+|\*", pin))
    return design


def bbox(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(design, macros, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macro_area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            report("utilization", False, f"no LEF for {component['master']}")
            return
        width, height = macro["size"]
        if macro["class"].startswith("BLOCK"):
            macro_area += width * height
        elif macro["class"].startswith("CORE") and "SPACER" not in macro["class"]:
            cells += width * height
    utilization = (cells + macro_area) / core_area
    report("utilization", utilization <= MAX_UTILIZATION,
           f"{100 * utilization:.1f}% of the core ({cells:.0f} um2 of cells, {macro_area:.0f} um2 of macros, "
           f"limit {100 * MAX_UTILIZATION:.0f}%)")


def check_macros(design, macros, core, settings):
    halo = float(settings.get("MACRO_HALO", "0"))
    ring, derand = {}, {}
    for name, component in design["components"].items():
        match = re.search(r"u_(ring|derand)_bank(\d+)\W", name)
        if component["master"] == RING_SRAM and match and match.group(1) == "ring":
            ring[int(match.group(2))] = (name, component)
        elif component["master"] == DERAND_SRAM and match and match.group(1) == "derand":
            derand[int(match.group(2))] = (name, component)
    if sorted(ring) != [0, 1, 2, 3] or sorted(derand) != [0, 1]:
        report("macros", False, f"found ring banks {sorted(ring)} and derandomizer banks {sorted(derand)}")
        return
    placed = [component for _, component in list(ring.values()) + list(derand.values())]
    if any(component["status"] != "FIXED" for component in placed):
        report("macros", False, "every SRAM must be fixed")
        return

    boxes = {("ring", index): bbox(component, macros) for index, (_, component) in ring.items()}
    boxes.update({("derand", index): bbox(component, macros) for index, (_, component) in derand.items()})
    ring_boxes = [boxes[("ring", index)] for index in range(4)]
    row_ok = all(abs(box[3] - core[3]) < 1.0 for box in ring_boxes)
    order_ok = all(ring_boxes[index][2] <= ring_boxes[index + 1][0] for index in range(3))
    gap = ring_boxes[2][0] - ring_boxes[1][2]
    gap_centre = (ring_boxes[2][0] + ring_boxes[1][2]) / 2
    gap_ok = 80.0 <= gap <= 120.0 and abs(gap_centre - (core[0] + core[2]) / 2) < 20.0
    row = "in one row west to east" if row_ok and order_ok else "out of their row"
    report("macros", row_ok and order_ok and gap_ok,
           f"ring banks 0 to 3 {row} along the north edge, centre gap {gap:.1f} um at x {gap_centre:.1f}")

    upper, lower = sorted((boxes[("derand", index)] for index in (0, 1)), key=lambda box: -box[1])
    stack_ok = (upper[0] >= ring_boxes[2][0] - 1.0 and lower[0] >= ring_boxes[2][0] - 1.0
                and upper[3] <= ring_boxes[2][1] and lower[3] <= upper[1] and abs(upper[0] - lower[0]) < 1.0)
    report("macros", stack_ok, "derandomizer SRAMs stacked below the eastern half of the ring row")

    # pins on the LEF's lower edge face south unless the orientation flips the macro
    lower_key = next(key for key in boxes if key[0] == "derand" and boxes[key] == lower)
    wrong = []
    for kind, banks in (("ring", ring), ("derand", derand)):
        for index, (_, component) in banks.items():
            pins = [rect for pin in macros[component["master"]]["pins"].values() if pin["use"] == "SIGNAL"
                    for rect in pin["rects"]]
            low_edge = sum(rect[1] < 1.0 for rect in pins) > len(pins) / 2
            facing = "south" if low_edge != (component["orient"] in FLIPPED) else "north"
            if facing != ("north" if (kind, index) == lower_key else "south"):
                wrong.append(f"{kind} bank {index} faces {facing}")
    report("orientation", not wrong, ", ".join(wrong) if wrong else
           "ring pins face south and the derandomizer pins face their shared channel")

    short = [name for name, component in list(ring.values()) + list(derand.values())
             if component["halo"] is None or min(component["halo"]) < halo]
    keepouts = {key: [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for key, box in boxes.items()}
    crossing = [row for row in design["rows"] if any(
        overlaps([row[1], row[2], row[3], row[2] + macros[row[0]]["size"][1]], keepout)
        for keepout in keepouts.values())]
    intruders = [name for name, component in design["components"].items()
                 if component["location"] and macros[component["master"]]["class"].startswith("CORE")
                 and any(overlaps(bbox(component, macros), keepout) for keepout in keepouts.values())]
    report("halos", halo > 0 and not short and not crossing and not intruders,
           f"{halo:g} um halo on every SRAM, {len(crossing)} rows and {len(intruders)} cells inside"
           + (f"; short halos on {', '.join(short)}" if short else ""))

    gap_box = [ring_boxes[1][2], ring_boxes[1][1], ring_boxes[2][0], core[3]]
    covered = any(kind in ("soft", "hard") and box[0] <= gap_box[0] + halo and box[2] >= gap_box[2] - halo
                  and box[1] <= gap_box[1] + halo and box[3] >= gap_box[3] - halo
                  for kind, box in design["blockages"])
    report("blockages", covered, "the centre gap of the ring row takes no logic")


def pad_side(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1],
                 "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def check_pads(design, macros):
    die = design["die"]
    port_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if pin == "pad" and inst in design["components"] and \
                    design["components"][inst]["master"].startswith("sg13g2_IOPad"):
                port_of[inst] = net
    sides = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"].startswith("sg13g2_IOPad"):
            box = bbox(component, macros)
            sides[pad_side(box, die)].append((name, component, box))

    for side, ports in SIDE_PORTS.items():
        along = 0 if side in ("south", "north") else 1
        pads = sorted(sides[side], key=lambda pad: pad[2][along])
        signals = [port_of.get(name, "") for name, component, _ in pads if component["master"] not in SUPPLY_PADS]
        supplies = defaultdict(int)
        for _, component, _ in pads:
            if component["master"] in SUPPLY_PADS:
                supplies[component["master"]] += 1
        problems = []
        if sorted(signals) != sorted(ports):
            problems.append(f"ports {sorted(set(signals) ^ set(ports))} misplaced")
        if dict(supplies) != SIDE_SUPPLIES[side]:
            problems.append(f"supply pads {dict(supplies)}")
        for name, component, _ in pads:
            port = port_of.get(name)
            if port is None:
                continue
            expected = OUTPUT_PADS.get(port, "sg13g2_IOPadOut16mA" if side == "east" else "sg13g2_IOPadIn")
            if component["master"] != expected:
                problems.append(f"{port} on {component['master']}")
        if not problems:
            bits = [int(port.split("[")[1][:-1]) for port in signals if "[" in port]
            if side == "west" and (signals[0] != "hit_clk" or bits != sorted(bits)):
                problems.append("hit_clk must be at the south end and hit_data must ascend northwards")
            if side == "south" and (signals[0] != "hit_cmd" or bits != sorted(bits)):
                problems.append("hit_cmd must be at the west end and hit_data must ascend eastwards")
            if side == "east":
                stub = [port for port in signals if port.startswith("stub_data")]
                middle = signals.index("out_clk")
                if signals[-2:] != ["ro_data[0]", "ro_data[1]"] or stub != sorted(stub, key=lambda p: int(p[10:-1])) \
                        or signals[:middle] != stub[:9] or signals[middle + 1:-2] != stub[9:]:
                    problems.append("stub_data must ascend northwards around out_clk, with ro_data at the north end")
            if side == "north":
                clk = [box for name, _, box in pads if port_of.get(name) == "clk"][0]
                if abs((clk[0] + clk[2]) / 2 - (die[0] + die[2]) / 2) > PAD_PITCH / 2:
                    problems.append("clk is not at the centre")
            if side != "north":
                gaps = [later[2][along] - earlier[2][along] for earlier, later in zip(pads, pads[1:])]
                if any(abs(gap - PAD_PITCH) > 0.01 for gap in gaps):
                    problems.append("pads are not at the minimum pitch")
        report("pads", not problems, f"{side} side: " + ("; ".join(problems) if problems else
                                                        f"{len(pads)} pads in the planned order"))

    # The IOVDD pad's contacts reach so close to its upper edge that a pad abutting there breaks the
    # contact spacing rule, and so do two abutting VDD pads.
    abutted = []
    for side, pads in sides.items():
        along = 0 if side in ("south", "north") else 1
        pads = sorted(pads, key=lambda pad: pad[2][along])
        for (name, component, box), (other, next_component, next_box) in zip(pads, pads[1:]):
            touching = abs(next_box[along] - box[along + 2]) < 0.01
            if touching and (component["master"] == "sg13g2_IOPadIOVdd" or
                             (component["master"] == "sg13g2_IOPadVdd" and next_component["master"] == "sg13g2_IOPadVdd")):
                abutted.append(f"{name}|{other}")
    report("pad_abutment", not abutted, "no supply pad abuts a neighbour that breaks the contact spacing"
           if not abutted else ", ".join(abutted))

    misplaced = []
    for name, component in design["components"].items():
        port = port_of.get(name)
        if port is None:
            continue
        location = design["pins"].get(port)
        box = bbox(component, macros)
        along = 0 if pad_side(box, die) in ("south", "north") else 1
        if location is None or not box[along] <= location[along] <= box[along + 2] or \
                pad_side(box, die) != pad_side([location[0], location[1], location[0], location[1]], die):
            misplaced.append(port)
    report("pins", not misplaced and len(port_of) == sum(map(len, SIDE_PORTS.values())),
           f"{len(port_of) - len(misplaced)} ports sit on the bond pads of their own pads"
           + (f"; misplaced {misplaced}" if misplaced else ""))
    return port_of


def check_scan(design, macros, port_of):
    flops = {name for name, component in design["components"].items() if component["master"] == SCAN_FLOP}
    others = sorted({component["master"] for component in design["components"].values()
                     if re.match(r"sg13g2_s?df", component["master"]) and component["master"] != SCAN_FLOP})
    report("scan", flops and not others, f"{len(flops)} flops on {SCAN_FLOP}"
           + (f"; other flops remain: {', '.join(others)}" if others else ""))

    # spare flops stand outside the chains, their scan pins tied off, and the spare check holds them to that
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares

    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            master = design["components"].get(inst, {}).get("master")
            direction = macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    unconnected = [name for name in flops if (name, "SCE") not in net_of or (name, "SCD") not in net_of]
    if unconnected:
        report("chains", False, f"{len(unconnected)} scan flops with an open scan pin")
        return
    def source(net, inverted=False, depth=0):
        inst, pin = driver.get(net, (None, None))
        master = design["components"].get(inst, {}).get("master", "")
        if depth < 32 and re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return source(net_of.get((inst, "A"), ""), inverted != master.startswith("sg13g2_inv"), depth + 1)
        return inst, pin, inverted

    own = sum(source(net_of[(name, "SCD")]) == (name, "Q", False) for name in flops)
    if own == len(flops):
        report("chains", True, "not stitched yet: every scan input takes its own flop's output")
        return

    def scan_loads(net, depth=0):
        found = []
        for inst, pin in loads[net]:
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SCD" and inst in flops:
                found.append(inst)
            elif depth < 4 and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                found += scan_loads(net_of.get((inst, "X"), net_of.get((inst, "Y"), "")), depth + 1)
        return found

    def reaches(net, target, depth=0):
        if net == target:
            return True
        if depth > 4:
            return False
        return any(reaches(net_of.get((inst, out), ""), target, depth + 1) for inst, _ in loads[net]
                   for out in ("X", "Y", "Q") if (inst, out) in net_of)

    pad_of = {port: inst for inst, port in port_of.items()}
    lengths, seen, broken = [], set(), []
    for chain in range(CHAINS):
        net = net_of.get((pad_of.get(f"hit_data[{chain}]"), "p2c"), "")
        length, last = 0, None
        while True:
            following = [inst for inst in scan_loads(net) if inst not in seen]
            if len(following) != 1:
                break
            last = following[0]
            seen.add(last)
            length += 1
            net = net_of[(last, "Q")]
        out_net = net_of.get((pad_of.get(f"stub_data[{chain}]"), "c2p"), "")
        if last is None or not reaches(net_of[(last, "Q")], out_net):
            broken.append(chain)
        lengths.append(length)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report("chains", not broken and balanced and len(seen) == len(flops),
           f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops cover {len(seen)} of {len(flops)}"
           + f" ({len(spares)} spare flops apart)"
           + (f"; broken chains {broken}" if broken else ""))


def check_settings(settings):
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    report("routing_layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and
           SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
           f"signals from {low or 'unset'} to {high or 'unset'}, within Metal1 to Metal5")
    fills = settings.get("FILL_CELLS", "").split()
    dont_use = settings.get("DONT_USE_CELLS", "").split()
    problems = [cell for cell in fills if "decap" in cell]
    if "sg13g2_IOPad*" not in dont_use:
        problems.append("pads usable by repair")
    if settings.get("DONT_BUFFER_PORTS") != "1":
        problems.append("ports buffered")
    report("settings", fills and not problems, "fill without decap, pads barred from repair, ports unbuffered"
           if not problems else ", ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    core = [float(value) for value in settings["CORE_AREA"].split()]

    check_utilization(design, macros, core)
    check_macros(design, macros, core, settings)
    port_of = check_pads(design, macros)
    check_scan(design, macros, port_of)
    check_settings(settings)
    print(f"{len(failures)} failed" if failures else "floorplan holds to the plan")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
