#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import read_config, read_lefs  # noqa: E402

# the reach of a cluster from its point, as flow/spares.tcl sets it
POINT_REACH = 15.0
FLOP_INPUTS = ["D", "SCD", "SCE", "CLK", "RESET_B"]
CLUSTER_RADIUS = 40.0
GRID_DRIFT = 30.0
DENSE_MEMBERS = 10
SAMPLE_STEP = 10.0
ROTATED = {"E", "W", "FE", "FW"}

failures = []


def report(rule, ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {message}")
    if not ok:
        failures.append(rule)


def verdict(rule, facts, problems, claim):
    shown = problems[:12] + ([f"{len(problems) - 12} more"] if len(problems) > 12 else [])
    report(rule, not problems, f"{facts}; " + ("; ".join(shown) if problems else claim))


def listed(items, limit=8):
    items = sorted(items)
    shown = ", ".join(str(item) for item in items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(match.group(1))

    # Each section must hold exactly the statements that its header counts, so a cut or garbled file
    # stops here instead of losing cells quietly.
    def section(name, needed=True):
        header = re.search(rf"^\s*{name} (\d+) ;", text, re.M)
        if not header:
            if needed:
                raise ValueError(f"{path}: no {name} section")
            return []
        end = re.compile(rf"^\s*END {name}\b", re.M).search(text, header.end())
        if not end:
            raise ValueError(f"{path}: the {name} section has no end")
        found = [statement.strip() for statement in text[header.end():end.start()].split(";")]
        found = [statement for statement in found if statement]
        if len(found) != int(header.group(1)) or any(not statement.startswith("-") for statement in found):
            raise ValueError(f"{path}: {len(found)} statements in {name}, its header counts {header.group(1)}")
        return found

    design = {"units": units, "rows": [], "blockages": [], "components": {}, "nets": {}}
    for match in re.finditer(r"^\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)"
                             r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;", text, re.M):
        name, site, x, y, orient, across, up, step_x, step_y = match.groups()
        design["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y),
                               "across": int(across or 1), "up": int(up or 1),
                               "step": (int(step_x or 0), int(step_y or 0))})
    if not design["rows"]:
        raise ValueError(f"{path}: no ROW statements")

    for statement in section("COMPONENTS"):
        words = statement.split()
        component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = component

    for statement in section("BLOCKAGES", needed=False):
        words = statement.split()
        if words[1] != "PLACEMENT":
            continue
        for index, word in enumerate(words):
            if word == "RECT":
                design["blockages"].append([int(words[index + offset]) for offset in (2, 3, 6, 7)])

    # only the connections, ahead of the first option, since the wiring of a routed net is long
    for statement in section("NETS"):
        words = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        terminals = []
        index = 2
        while index + 3 < len(words):
            if words[index] == "(" and words[index + 3] == ")":
                terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            else:
                index += 1
        design["nets"][unescape(words[1])] = terminals
    return design


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|^\s*//[^\n]*", "", text, flags=re.S | re.M)
    cells, aliases = {}, []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        keyword = statement.split(maxsplit=1)[0] if statement else ""
        if keyword in ("", "module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            aliases.append([unescape(side).strip() for side in statement[len("assign"):].split("=")])
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = unescape(net).strip()
            if net:
                pins[pin] = net
        cells[unescape(name)] = {"master": master, "pins": pins}
    return cells, aliases


def role_of(master):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))


def signal_pins(macros, master, direction):
    pins = macros[master]["pins"]
    return [name for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["direction"] == direction]


def cell_centre(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return (x / units + width / 2, y / units + height / 2)


def row_boxes(design, macros):
    boxes = []
    for row in design["rows"]:
        width, height = (round(size * design["units"]) for size in macros[row["site"]]["size"])
        boxes.append((row["x"], row["y"], row["x"] + (row["across"] - 1) * row["step"][0] + width,
                      row["y"] + (row["up"] - 1) * row["step"][1] + height))
    return boxes


def grid_points(design, macros, settings):
    # the base grid of flow/spares.tcl, in database units and with its integer steps
    units = design["units"]
    boxes = row_boxes(design, macros)
    row_height = boxes[0][3] - boxes[0][1]
    reach = round(POINT_REACH * units)
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    def row_at(x, y):
        return any(y1 <= y < y2 and x - reach >= x1 and x + reach <= x2 for x1, y1, x2, y2 in boxes)

    def usable(x, y):
        if not row_at(x, y) or not row_at(x, y + row_height):
            return False
        return not any(x + reach > x1 and x - reach < x2 and y + 2 * row_height > y1 and y < y2
                       for x1, y1, x2, y2 in design["blockages"])

    # centred on the core
    pitch = round(float(settings["SPARE_PITCH"]) * units)
    width, height = core[2] - core[0], core[3] - core[1]
    columns, lines = (width + pitch // 2) // pitch, (height + pitch // 2) // pitch
    left = core[0] + (width - (columns - 1) * pitch) // 2
    bottom = core[1] + (height - (lines - 1) * pitch) // 2
    points = {}
    for line in range(lines):
        for column in range(columns):
            x = left + column * pitch
            y = bottom + line * pitch
            if usable(x, y):
                points[f"b{column:02d}x{line:02d}"] = (x / units, y / units)
    return points, [value / units for value in core]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", action="store_true")
    # spares that a metal-only change has put to work, which leave the free inventory
    parser.add_argument("--used", nargs="*", default=[])
    args = parser.parse_args()

    settings = read_config(args.config)
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    netlist, aliases = read_netlist(args.netlist)
    units = design["units"]
    components = design["components"]

    unknown = sorted({component["master"] for component in components.values()} - set(macros)
                     | {row["site"] for row in design["rows"]} - set(macros))
    if unknown:
        raise ValueError(f"no LEF for {listed(unknown)}")

    # plan
    gates = settings["SPARE_GATES"].split()
    flop, tie = settings["SPARE_FLOP"], settings["SPARE_TIE"]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    dense_pitch = float(settings["SPARE_DENSE_PITCH"])
    dense = {}
    for entry in settings["SPARE_DENSE"].split():
        unit, key, count = entry.split(":")
        dense[key] = (unit, int(count))
    missing = sorted(set(gates + [flop, tie]) - set(macros))
    if missing:
        raise ValueError(f"no LEF for the spare cells {listed(missing)}")
    inputs = sum(len(signal_pins(macros, gate, "INPUT")) for gate in gates) + len(FLOP_INPUTS)
    ties = -(-inputs // fanout)
    plan = {role_of(gate): gate for gate in gates}
    plan["flop"] = flop
    plan.update({f"tie{index}": tie for index in range(ties)})
    tie_output = signal_pins(macros, tie, "OUTPUT")[0]

    # spares by cluster
    keys = "|".join(re.escape(key) for key in dense)
    cluster_name = re.compile(rf"b\d\dx\d\d|r\d+|(?:{keys})\d+" if keys else r"b\d\dx\d\d|r\d+")
    clusters = defaultdict(dict)
    strays = []
    for name, component in components.items():
        match = re.fullmatch(r"spare_([^_]+)_([^_]+)", name)
        if match and cluster_name.fullmatch(match.group(1)):
            clusters[match.group(1)][match.group(2)] = name
        elif name.startswith("spare_"):
            strays.append(name)
    spares = {name for members in clusters.values() for name in members.values()}
    cluster_of = {name: cluster for cluster, members in clusters.items() for name in members.values()}
    used = set(args.used)

    def kind(cluster):
        if cluster.startswith("b") and cluster[1:3].isdigit():
            return "grid"
        return "reach" if re.fullmatch(r"r\d+", cluster) else cluster.rstrip("0123456789")

    pin_net = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            pin_net[terminal] = net

    def direction(terminal):
        inst, pin = terminal
        if inst == "PIN" or inst not in components:
            return "EXTERNAL"
        return macros[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "")

    if not spares:
        for rule in ("clusters", "mix", "ties", "open_outputs", "scan", "repair", "placement", "reach"):
            report(rule, False, f"no spare cells in {args.def_file}")
        print(f"{len(failures)} failed")
        return 1

    # 1 clusters
    points, core = grid_points(design, macros, settings)
    base = {cluster for cluster in clusters if kind(cluster) == "grid"}
    problems = []
    if set(points) - base:
        problems.append(f"no cluster at grid points {listed(set(points) - base)}")
    if base - set(points):
        problems.append(f"clusters off the grid plan {listed(base - set(points))}")
    counts = []
    for key, (unit, count) in dense.items():
        found = {cluster for cluster in clusters if kind(cluster) == key}
        wanted = {f"{key}{index}" for index in range(count)}
        counts.append(f"{key} {len(found)}/{count}")
        if found != wanted:
            problems.append(f"{unit} has {listed(found) or 'no clusters'}, planned {key}0 to {key}{count - 1}")
    # clusters for reach, numbered from 0 and no more than the flow may add
    added = {cluster for cluster in clusters if kind(cluster) == "reach"}
    if added != {f"r{index}" for index in range(len(added))}:
        problems.append(f"reach clusters {listed(added)} are not numbered from r0")
    if len(added) > int(settings["SPARE_REACH_MAX_ADDED"]):
        problems.append(f"{len(added)} reach clusters, more than {settings['SPARE_REACH_MAX_ADDED']}")
    counts.append(f"reach {len(added)}")
    verdict("clusters", f"{len(base)} clusters for {len(points)} points of the {settings['SPARE_PITCH']} um grid over "
            f"the core ({core[0]:g} {core[1]:g} {core[2]:g} {core[3]:g}), dense " + ", ".join(counts), problems,
            "as planned")

    # 2 mix
    problems = []
    for cluster, members in sorted(clusters.items()):
        absent = sorted(set(plan) - set(members))
        extra = sorted(set(members) - set(plan))
        wrong = [f"{members[role]} is {components[members[role]]['master']}"
                 for role in sorted(set(plan) & set(members)) if components[members[role]]["master"] != plan[role]]
        if absent:
            problems.append(f"{cluster} lacks {', '.join(absent)}")
        if extra:
            problems.append(f"{cluster} has extra {', '.join(extra)}")
        problems.extend(wrong)
    if strays:
        problems.append(f"spare cells outside any planned cluster: {listed(strays)}")
    verdict("mix", f"{len(clusters)} clusters, planned {len(gates)} gates, one {flop} and {ties} {tie} for "
            f"{inputs} inputs each", problems, "every cluster as planned")

    # 3 ties
    problems = []
    tie_nets = {}
    named = defaultdict(set)
    for net in design["nets"]:
        match = re.fullmatch(r"spare_([^_]+)_low\d+", net)
        if match:
            named[match.group(1)].add(net)
    for cluster, members in sorted(clusters.items()):
        for net in sorted(named[cluster] | {f"spare_{cluster}_low{index}" for index in range(ties)}):
            tie_nets[net] = cluster
            terminals = design["nets"].get(net)
            if terminals is None:
                problems.append(f"no net {net}")
                continue
            drivers = [terminal for terminal in terminals if direction(terminal) in ("OUTPUT", "EXTERNAL")]
            loads = [terminal for terminal in terminals if terminal not in drivers]
            index = net.rsplit("low", 1)[1]
            if drivers != [(f"spare_{cluster}_tie{index}", tie_output)]:
                problems.append(f"{net} driven by {listed(' '.join(driver) for driver in drivers) or 'nothing'}")
            if len(loads) > fanout:
                problems.append(f"{net} has {len(loads)} loads")
            foreign = [inst for inst, _ in terminals if cluster_of.get(inst) != cluster]
            if foreign:
                problems.append(f"{net} reaches {listed(foreign)}")
        for role, name in members.items():
            if role.startswith("tie") or name in used:
                continue
            for pin in signal_pins(macros, components[name]["master"], "INPUT"):
                net = pin_net.get((name, pin))
                if net is None:
                    problems.append(f"{name} {pin} unconnected")
                elif tie_nets.get(net) != cluster:
                    problems.append(f"{name} {pin} on {net}")
    verdict("ties", f"{len(tie_nets)} tie nets, at most {fanout} loads each", problems,
            "every spare input on a tie net of its own cluster")

    # 4 open outputs
    problems = []
    for name in sorted(spares - used):
        if name.rsplit("_", 1)[1].startswith("tie"):
            continue
        for pin in signal_pins(macros, components[name]["master"], "OUTPUT"):
            if (name, pin) in pin_net:
                problems.append(f"{name} {pin} drives {pin_net[(name, pin)]} in the DEF")
            if pin in netlist.get(name, {}).get("pins", {}):
                problems.append(f"{name} {pin} drives {netlist[name]['pins'][pin]} in the netlist")
    verdict("open_outputs", f"{len(spares)} spares", problems,
            "no spare output drives a net in the DEF or in the netlist")

    # 5 scan
    problems = []
    flops = sorted(members["flop"] for members in clusters.values() if "flop" in members and members["flop"] not in used)
    for name in flops:
        cluster = cluster_of[name]
        listed_pins = netlist.get(name, {}).get("pins", {})
        for pin in ("SCD", "SCE"):
            for view, net in (("DEF", pin_net.get((name, pin))), ("netlist", listed_pins.get(pin))):
                if tie_nets.get(net) != cluster:
                    problems.append(f"{name} {pin} on {net or 'no net'} in the {view}")
        for pin in signal_pins(macros, components[name]["master"], "OUTPUT"):
            if (name, pin) in pin_net or pin in listed_pins:
                problems.append(f"{name} {pin} drives a net")
    if not flops:
        problems.append("no spare flops")
    verdict("scan", f"{len(flops)} spare flops", problems,
            "scan inputs tied off and outputs open, so no chain passes through them")

    # 6 repair
    problems = []
    if not args.placed:
        loose = [name for name in spares if components[name]["status"] != "FIXED"]
        if loose:
            problems.append(f"{len(loose)} spares not FIXED: {listed(loose)}")
    resized = [name for name in spares
               if plan.get(name.rsplit("_", 1)[1], components[name]["master"]) != components[name]["master"]]
    if resized:
        problems.append(f"spares off their planned master: {listed(resized)}")
    spare_nets = {net for terminal, net in pin_net.items() if terminal[0] in spares - used}
    spare_nets |= {net for net in design["nets"] if net.startswith("spare_")}
    renamed = sorted(net for net in spare_nets if net not in tie_nets)
    if renamed:
        problems.append(f"spare nets other than the tie nets spare_<cluster>_low<n>: {listed(renamed)}")

    listed_spares = {name for name in netlist if name.startswith("spare_")}
    if listed_spares != spares:
        if spares - listed_spares:
            problems.append(f"spares only in the DEF: {listed(spares - listed_spares)}")
        if listed_spares - spares:
            problems.append(f"spares only in the netlist: {listed(listed_spares - spares)}")
    differing = []
    for name in sorted(spares & listed_spares):
        master = components[name]["master"]
        def_pins = {pin: pin_net[(name, pin)] for pin, data in macros[master]["pins"].items()
                    if data["use"] == "SIGNAL" and (name, pin) in pin_net}
        if netlist[name]["master"] != master or netlist[name]["pins"] != def_pins:
            differing.append(name)
    if differing:
        problems.append(f"spares that differ between the netlist and the DEF: {listed(differing)}")
    netlist_loads = defaultdict(set)
    for name, cell in netlist.items():
        for pin, net in cell["pins"].items():
            if net in tie_nets:
                netlist_loads[net].add((name, pin))
    foreign = sorted(net for net in tie_nets if netlist_loads[net] != set(design["nets"].get(net, [])))
    foreign += sorted({side for pair in aliases for side in pair if side in tie_nets})
    if foreign:
        problems.append(f"tie nets that differ in the netlist: {listed(foreign)}")
    status = "status not checked in a placed DEF" if args.placed else "every one FIXED"
    verdict("repair", f"{len(spares)} spares in the DEF, {len(listed_spares)} in the netlist", problems,
            f"{status}, planned masters and nets, the same in both")

    # 7 placement
    problems = []
    centres = {}
    for cluster, members in sorted(clusters.items()):
        spots = [cell_centre(components[name], macros, units) for name in members.values()
                 if components[name]["location"]]
        if len(spots) != len(members):
            problems.append(f"{cluster} has unplaced cells")
            continue
        centre = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
        centres[cluster] = centre
        far = max(math.dist(spot, centre) for spot in spots)
        if far > CLUSTER_RADIUS:
            problems.append(f"{cluster} spreads {far:.0f} um from its centre")
        if cluster in points and math.dist(centre, points[cluster]) > GRID_DRIFT:
            problems.append(f"{cluster} lies {math.dist(centre, points[cluster]):.0f} um from its grid point")
    members_near = {}
    for key, (unit, _) in dense.items():
        pattern = re.compile(rf"u_core\W{re.escape(unit)}\W")
        spots = [cell_centre(component, macros, units) for name, component in components.items()
                 if pattern.match(name) and component["location"]]
        for cluster in sorted(cluster for cluster in centres if kind(cluster) == key):
            near = sum(math.dist(spot, centres[cluster]) <= dense_pitch for spot in spots)
            members_near[cluster] = near
            if near < DENSE_MEMBERS:
                problems.append(f"{cluster} has {near} cells of {unit} within {dense_pitch:g} um")
    fewest = min(members_near.items(), key=lambda item: item[1]) if members_near else ("none", 0)
    verdict("placement", f"limits {CLUSTER_RADIUS:g} um from cell to cluster centre, {GRID_DRIFT:g} um from grid "
            f"point to centre, {DENSE_MEMBERS} cells of the unit near a dense cluster (fewest {fewest[1]} at "
            f"{fewest[0]})", problems, "every cluster within them")

    # 8 reach
    worst = (0.0, None, None, None)
    spots = list(centres.items())
    for row, box in zip(design["rows"], row_boxes(design, macros) if spots else []):
        x1, x2, y = box[0] / units, box[2] / units, (box[1] + box[3]) / 2 / units
        rises = [(cx, (cy - y) ** 2, cluster) for cluster, (cx, cy) in spots]
        samples = [x1 + SAMPLE_STEP * step for step in range(int((x2 - x1) // SAMPLE_STEP) + 1)] + [x2]
        for x in samples:
            # rows under a blockage hold only the clock trunk's buffers
            if any(bx1 <= x * units <= bx2 and by1 <= y * units <= by2 for bx1, by1, bx2, by2 in design["blockages"]):
                continue
            distance, cluster = min(((x - cx) ** 2 + rise, cluster) for cx, rise, cluster in rises)
            if distance > worst[0] ** 2:
                worst = (math.sqrt(distance), (x, y), row["name"], cluster)
    if worst[1] is None:
        report("reach", False, "no placed cluster or no row to sample")
    else:
        figure = (f"{worst[0]:.1f} um from ({worst[1][0]:.1f}, {worst[1][1]:.2f}) in {worst[2]} "
                  f"to the centre of {worst[3]}")
        if "SPARE_REACH" not in settings:
            report("reach", False, f"no SPARE_REACH; the farthest row point is {figure}")
        else:
            limit = float(settings["SPARE_REACH"])
            report("reach", worst[0] <= limit, f"the farthest row point is {figure}, limit {limit:g} um")

    # 9 used
    if used:
        problems = []
        unknown = sorted(used - spares)
        if unknown:
            problems.append(f"not spares of the plan: {listed(unknown)}")
        idle = []
        for name in sorted(used & spares):
            if name.rsplit("_", 1)[1].startswith("tie"):
                problems.append(f"{name} is a tie cell")
                continue
            outputs = [pin for pin in signal_pins(macros, components[name]["master"], "OUTPUT")
                       if (name, pin) in pin_net]
            inputs = [pin for pin in signal_pins(macros, components[name]["master"], "INPUT")
                      if tie_nets.get(pin_net.get((name, pin))) is None]
            if not outputs or not inputs:
                idle.append(name)
        if idle:
            problems.append(f"listed as used but still tied off or driving nothing: {listed(idle)}")
        verdict("used", f"{len(used)} spares used: {listed(used)}", problems,
                "each drives a net and reads a net other than its ties")
        print("spares left in the clusters that gave some")
        for cluster in sorted({cluster_of[name] for name in used & spares}):
            members = clusters[cluster]
            left = sorted(role for role, name in members.items() if name not in used and not role.startswith("tie"))
            taken = sorted(role for role, name in members.items() if name in used)
            print(f"  {cluster:<8} used {', '.join(taken):<12} left {', '.join(left)}")
        untouched = len([cluster for cluster in clusters if not set(clusters[cluster].values()) & used])
        print(f"  {untouched} other clusters keep every spare")

    # tally
    masters = Counter(components[name]["master"] for name in spares)
    kinds = Counter(kind(cluster) for cluster in clusters)
    logic = sum(count for master, count in masters.items() if master != tie)
    free = logic - len(used & spares)
    print("spare cells by master")
    for master, count in sorted(masters.items()):
        print(f"  {master:<20} {count:>5}")
    print("clusters by kind")
    print(f"  {'grid':<20} {kinds['grid']:>5}")
    for key, (unit, _) in dense.items():
        print(f"  {unit:<20} {kinds[key]:>5}")
    print(f"  {'reach':<20} {kinds['reach']:>5}")
    print(f"spare logic cells      {logic:>5} (gates and flops, {masters[tie]} ties apart), {free} free")
    print(f"{len(failures)} failed" if failures else "spares hold to the plan")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL input: {error!r}" if isinstance(error, KeyError) else f"FAIL input: {error}")
        sys.exit(1)
