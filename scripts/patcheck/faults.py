#!/usr/bin/env python3
import argparse
import csv
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, read_cell_pins, split_top  # noqa: E402
from prepare import add_ports, edit_text, wrapper_text  # noqa: E402

DETECTED_CLASSES = ("DT", "DI")
SPARES = ("spare_rr1_inv", "spare_b02x02_mux2")
COLUMNS = ["id", "class", "unit", "instance", "pin", "stuck", "cell", "rep", "pattern"]


def read_faults(path):
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        return list(reader)


def falling_flops(path):
    flops = set()
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[0].isdigit() and "falling" in words:
            flops.add(words[-1])
    return flops


def categories(fault, falling):
    found = []
    if fault["cell"].startswith("sg13g2_slgcp") and fault["pin"] in ("SCE", "GATE"):
        found.append("clock gate " + fault["pin"])
    if fault["instance"] in SPARES:
        found.append("spare")
    if fault["instance"] in falling:
        found.append("falling-edge flop")
    if fault["pin"] == "RESET_B":
        found.append("reset pin")
    return found


def sample(args):
    faults = [fault for fault in read_faults(args.faults) if fault["class"] in args.classes]
    if not faults:
        print(f"FAIL no fault of class {' or '.join(args.classes)} in {args.faults}")
        return 1
    falling = falling_flops(args.order) if args.order else set()
    draw = random.Random(args.seed)
    chosen = {}

    def take(pool, count, reason):
        pool = [fault for fault in pool if fault["id"] not in chosen]
        for fault in draw.sample(pool, min(count, len(pool))):
            chosen[fault["id"]] = (fault, reason)

    wanted = ["clock gate SCE", "clock gate GATE", "spare", "falling-edge flop", "reset pin"]
    for category in wanted:
        take([fault for fault in faults if category in categories(fault, falling)], args.each, category)
    units = sorted({fault["unit"] for fault in faults})
    for unit in units:
        take([fault for fault in faults if fault["unit"] == unit], args.per_unit, "unit")
    if len(chosen) < args.count:
        take(faults, args.count - len(chosen), "random")

    rows = sorted(chosen.values(), key=lambda entry: int(entry[0]["id"]) if entry[0]["id"].isdigit()
                  else entry[0]["id"])
    with open(args.out, "w") as out:
        out.write("site\t" + "\t".join(COLUMNS) + "\tdrawn\tcategories\n")
        for site, (fault, reason) in enumerate(rows, 1):
            out.write(f"{site}\t" + "\t".join(fault[column] for column in COLUMNS) +
                      f"\t{reason}\t{','.join(categories(fault, falling)) or '-'}\n")
    counts = {category: sum(1 for fault, _ in rows if category in categories(fault, falling))
              for category in wanted}
    print(f"{len(rows)} faults drawn with seed {args.seed} from {len(faults)} of class {' or '.join(args.classes)}, "
          f"{len(units)} units, " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    return 0


def direction_of(cell_pins, cell, pin):
    pins = cell_pins.get(cell)
    if pins is None or pin not in pins:
        raise NetlistError(f"{cell} has no pin {pin} in the cell models")
    direction, width = pins[pin]
    if direction == "inout":
        # a pad pin is the input of an input pad and the output of an output pad
        if cell.startswith("sg13g2_IOPad") and pin == "pad":
            outputs = [name for name, (kind, _) in pins.items() if kind == "output"]
            return ("input" if outputs else "output"), width
        raise NetlistError(f"{cell} pin {pin} is bidirectional")
    return direction, width


def inject(args):
    netlist = Netlist(args.netlist, args.top)
    cell_pins = read_cell_pins(args.models)
    with open(args.sites) as source:
        sites = list(csv.DictReader(source, delimiter="\t"))
    if args.site:
        sites = [site for site in sites if site["site"] == args.site]
        if len(sites) != 1:
            print(f"FAIL no site {args.site} in {args.sites}")
            return 1
    by_pin = {}
    for site in sites:
        by_pin.setdefault((site["instance"], site["pin"]), []).append(site)

    edits = []
    wires = []
    cells = []
    problems = []
    pins = []
    for instance, pin in sorted(by_pin):
        try:
            edit, wire, cell = pin_edit(netlist, cell_pins, instance, pin, len(pins), by_pin[(instance, pin)],
                                        bool(args.site))
        except NetlistError as error:
            for entry in by_pin[(instance, pin)]:
                problems.append((entry["site"], entry["id"], f"{instance} {pin} stuck-at {entry['stuck']}: {error}"))
            continue
        pins.append((instance, pin))
        edits.append(edit)
        wires.extend(wire)
        cells.extend(cell)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "not_injected.tsv"), "w") as out:
        out.write("".join("\t".join(problem) + "\n" for problem in problems))
    for _, fault, text in problems:
        print(f"FAIL fault {fault} cannot be injected: {text}")
    if not pins or (args.site and problems):
        return 1
    if not args.site:
        edits.extend(add_ports(netlist, [("patcheck_stuck0", len(pins)), ("patcheck_stuck1", len(pins))]))
    edits.append((netlist.body_start, netlist.body_start, "".join(f"\n wire {wire};" for wire in wires)))
    edits.append((netlist.end, netlist.end, "".join(f" {cell}\n" for cell in cells)))
    text = edit_text(netlist.text, edits)
    path = os.path.join(args.out, os.path.basename(args.netlist))
    with open(path, "w") as out:
        out.write(text)
    if args.site:
        entry = sites[0]
        print(f"fault {entry['id']} ({entry['instance']} {entry['pin']} stuck-at {entry['stuck']}) tied in {path}")
        return 0
    index = json.load(open(args.index))
    faulty = Netlist(path, netlist.top)
    flops = [cell for chain in index["chains"] for cell in chain["cells"]]
    with open(os.path.join(args.out, "patcheck_dut.sv"), "w") as out:
        out.write(wrapper_text(faulty, index["inputs"], index["outputs"], flops))
    controls = sorted((int(entry["site"]), number, entry["stuck"]) for number, key in enumerate(pins)
                      for entry in by_pin[key])
    for part in range(args.split):
        # every part starts with a run without a fault
        with open(os.path.join(args.out, f"controls_{part + 1}.txt"), "w") as out:
            out.write("0 -1 0\n")
            for site, number, stuck in controls[part::args.split]:
                out.write(f"{site} {number} {stuck}\n")
    print(f"{len(sites) - len(problems)} faults at {len(pins)} pins written to {path}")
    return 0


def pin_edit(netlist, cell_pins, instance, pin, number, entries, permanent):
    """the text edit, wires and cells that put the faults of one pin behind its own controls

    A faulty pin is fed through an and-or cell whose other inputs come from the ports patcheck_stuck0 and
    patcheck_stuck1, so that the netlist holds cells alone, which the simulator runs fastest.
    """
    if instance not in netlist.instances:
        raise NetlistError(f"no instance {instance} in the netlist")
    cell = netlist.instances[instance][0]
    for entry in entries:
        if entry["cell"] != cell:
            raise NetlistError(f"the fault list names a {entry['cell']}, the netlist a {cell}")
        if entry["stuck"] not in ("0", "1"):
            raise NetlistError(f"stuck value {entry['stuck']}")
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    if not match:
        raise NetlistError(f"pin name {pin} is not understood")
    base, bit = match.group(1), match.group(2)
    direction, width = direction_of(cell_pins, cell, base)
    start, end = netlist.connection(instance, base)
    if bit is not None:
        inner = netlist.text[start:end].strip()
        if not (inner.startswith("{") and inner.endswith("}")):
            raise NetlistError(f"bus pin {base} is not connected by a concatenation")
        offset = netlist.text.index("{", start) + 1
        body = netlist.text[offset:offset + len(inner) - 2]
        parts = split_top(body)
        if len(parts) != width:
            raise NetlistError(f"bus pin {base} has {len(parts)} parts for {width} bits")
        part_start, part_end = parts[width - 1 - int(bit)]
        start, end = offset + part_start, offset + part_end
    elif width != 1:
        raise NetlistError(f"pin {base} is a bus, the fault names no bit")
    net = netlist.text[start:end].strip()
    wire = f"patcheck_pin_{number}"
    if direction == "output":
        if not net:
            raise NetlistError("the output drives no net")
        if not re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?", net):
            raise NetlistError(f"the output drives {net[:40]}, not a net")
        source, target = wire, net
    elif direction == "input":
        source, target = net or "1'bz", wire
    else:
        raise NetlistError(f"pin {base} is an {direction}")
    if permanent:
        tie = "sg13g2_tiehi patcheck_tie (.L_HI" if entries[0]["stuck"] == "1" else "sg13g2_tielo patcheck_tie (.L_LO"
        return (start, end, f"{wire} "), [wire], [f"{tie}({target} ));"]
    keep = f"patcheck_keep_{number}"
    cells = [f"sg13g2_inv_1 patcheck_fault_inverter_{number} (.A(patcheck_stuck0[{number}]), .Y({keep}));",
             f"sg13g2_a21o_1 patcheck_fault_{number} (.A1({source} ), .A2({keep}), .B1(patcheck_stuck1[{number}]), "
             f".X({target} ));"]
    return (start, end, f"{wire} "), [wire, keep], cells


def evaluate(args):
    with open(args.sites) as source:
        sites = {site["site"]: site for site in csv.DictReader(source, delimiter="\t")}
    index = json.load(open(args.index))
    steps = index["steps"]
    results = {}
    good = []
    done = 0
    for log in args.logs:
        for line in open(log, errors="replace"):
            words = line.split()
            if line.startswith("FAULT 0 ") and len(words) >= 4:
                good.append((words[2], int(words[3])))
            elif line.startswith("FAULT ") and len(words) >= 4:
                results[words[1]] = (words[2], int(words[3]))
            elif line.startswith("PATCHECK DONE"):
                done += 1
    lines = []
    problems = []
    if done != len(args.logs) or any(status != "0" for status in args.status.split()):
        problems.append(f"a simulator run failed (exit status {args.status}, {done} of {len(args.logs)} "
                        f"runs finished)")
    if len(good) != len(args.logs):
        problems.append("a run without a fault did not finish")
    for outcome, step_number in good:
        if outcome != "MISSED":
            step = steps[step_number]
            problems.append(f"the netlist copy fails without a fault, at {step[2] or step[1]}")
    not_injected = {}
    listing = os.path.join(os.path.dirname(args.sites), "not_injected.tsv")
    if os.path.exists(listing):
        for line in open(listing):
            site, fault, text = line.rstrip("\n").split("\t", 2)
            not_injected[site] = text
    missed = []
    detected_by = {"at its pattern": 0, "earlier": 0, "later": 0, "chain test": 0}
    for number, site in sites.items():
        if number in not_injected:
            missed.append(site)
            lines.append(f"MISSED fault {site['id']} {site['class']} {site['unit']}: not injected, "
                         f"{not_injected[number]}")
            continue
        if number not in results:
            problems.append(f"fault {site['id']} was not run")
            continue
        outcome, step_number = results[number]
        if outcome != "DETECTED":
            missed.append(site)
            lines.append(f"MISSED fault {site['id']} {site['class']} {site['unit']} {site['instance']} "
                         f"{site['pin']} stuck-at {site['stuck']} ({site['cell']}), pattern {site['pattern']}")
            continue
        step = steps[step_number]
        found = step[2] if step[0] == "U" or step[5] >= 0 else step[1]
        match = re.fullmatch(r"pattern (\d+)", found or "")
        if not match:
            detected_by["chain test"] += 1
        elif not site["pattern"].isdigit():
            detected_by["later"] += 1
        elif int(match.group(1)) == int(site["pattern"]):
            detected_by["at its pattern"] += 1
        elif int(match.group(1)) < int(site["pattern"]):
            detected_by["earlier"] += 1
        else:
            detected_by["later"] += 1
        lines.append(f"detected fault {site['id']} {site['class']} {site['instance']} {site['pin']} "
                     f"stuck-at {site['stuck']} by {found} (fault list: pattern {site['pattern']})")
    kinds = {}
    for site in sites.values():
        for kind in site["categories"].split(","):
            if kind != "-":
                kinds[kind] = kinds.get(kind, 0) + 1
    units = len({site["unit"] for site in sites.values()})
    drawn = ", ".join([f"{units} unit{'' if units == 1 else 's'}"] +
                      [f"{kind} {count}" for kind, count in sorted(kinds.items())])
    summary = (f"{len(sites)} faults ({drawn}), {len(sites) - len(missed)} detected, {len(missed)} missed; detected by the "
               f"pattern of the fault list {detected_by['at its pattern']}, by an earlier pattern "
               f"{detected_by['earlier']}, by a later one {detected_by['later']}, by the chain test "
               f"{detected_by['chain test']}; {args.seconds:.0f} s")
    status = "PASS" if not missed and not problems else "FAIL"
    result = [f"{status} {args.name}: {summary}"] + [f"  {problem}" for problem in problems] + \
        [line for line in lines if line.startswith("MISSED")] + \
        [line for line in lines if not line.startswith("MISSED")]
    with open(args.out, "w") as out:
        out.write("\n".join(result) + "\n")
    print("\n".join(result[:20]))
    return 0 if status == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="stuck-at faults for the pattern check")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("sample", help="draw faults of class DT or DI")
    drawing.add_argument("--faults", required=True)
    drawing.add_argument("--order", help="scan chain order view, for the falling-edge flops")
    drawing.add_argument("--classes", nargs="+", default=list(DETECTED_CLASSES))
    drawing.add_argument("--count", type=int, default=200)
    drawing.add_argument("--each", type=int, default=4, help="faults of each wanted kind")
    drawing.add_argument("--per-unit", type=int, default=2)
    drawing.add_argument("--seed", type=int, default=1)
    drawing.add_argument("--out", required=True)
    writing = commands.add_parser("inject", help="a netlist copy with the drawn faults behind a site select")
    writing.add_argument("--netlist", required=True)
    writing.add_argument("--top")
    writing.add_argument("--models", nargs="+", required=True)
    writing.add_argument("--sites", required=True)
    writing.add_argument("--index", help="index of the direct run, for the testbench wrapper")
    writing.add_argument("--site", help="tie this one site for good, in a copy of a plain netlist")
    writing.add_argument("--split", type=int, default=1, help="control files for this many simulator runs")
    writing.add_argument("--out", required=True, help="folder of the netlist copy")
    judging = commands.add_parser("evaluate", help="detection of every drawn fault")
    judging.add_argument("--sites", required=True)
    judging.add_argument("--index", required=True)
    judging.add_argument("--logs", nargs="+", required=True)
    judging.add_argument("--status", required=True, help="exit status of each simulator run")
    judging.add_argument("--name", default="faults")
    judging.add_argument("--seconds", type=float, default=0.0)
    judging.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"sample": sample, "inject": inject, "evaluate": evaluate}[args.command](args)
    except (OSError, ValueError, NetlistError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
