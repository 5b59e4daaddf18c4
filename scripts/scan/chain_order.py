#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

from chains import CHAINS, SCAN_FLOP, NetlistError, build, forward, is_buffer, is_inverter, pad_nets, read_netlist, \
    trace_back

LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")


def port_key(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def edge_of(instances, driver, name):
    master, pins = instances[name]
    if LATCH.match(master):
        gate = "GATE" if "GATE" in pins else "GATE_N"
        port, edge = trace_back(instances, driver, pins[gate], test_mode=True)
        high = (edge == "rise") == (gate == "GATE")
        return port, f"latch open while {port} {'high' if high else 'low'}"
    port, edge = trace_back(instances, driver, pins["CLK"], test_mode=True)
    return port, "rising" if edge == "rise" else "falling"


def trace(instances):
    driver, loads = build(instances)
    pads = pad_nets(instances)
    flops = {name for name, (master, _) in instances.items() if master == SCAN_FLOP}
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares
    scan_flops = flops | spares
    if not flops:
        raise NetlistError(f"no {SCAN_FLOP} outside the spares")
    if "test_mode" not in pads:
        raise NetlistError("no pad on port test_mode")

    # A latch counts as a lockup latch when its output feeds a scan input.
    lockups = set()
    for name, (master, pins) in instances.items():
        if LATCH.match(master) and "Q" in pins:
            if any(pin == "SCD" for _, pin, _ in forward(instances, loads, pins["Q"])):
                lockups.add(name)

    def scan_loads(net, inverted):
        found = []
        for name, pin, flipped in forward(instances, loads, net, inverted):
            if (pin == "SCD" and name in scan_flops) or (pin == "D" and name in lockups):
                found.append((name, flipped))
        return found

    def source(net):
        for _ in range(64):
            if net not in driver:
                return None
            name, pin = driver[net]
            master, pins = instances[name]
            if not (is_buffer(master) or is_inverter(master)):
                return name
            net = pins["A"]
        return None

    # scan-out ports: output pads onto which test_mode switches the A1 input of a mux fed by a scan cell
    outputs = {pins["c2p"]: port for port, (name, pins) in pads.items() if "c2p" in pins}
    scan_muxes = {}
    for mux, pin, flipped in forward(instances, loads, pads["test_mode"][1]["p2c"]):
        master, pins = instances[mux]
        if flipped or pin != "S" or not master.startswith("sg13g2_mux2"):
            continue
        if source(pins["A1"]) not in scan_flops | lockups:
            continue
        for name, load_pin, flipped in forward(instances, loads, pins["X"]):
            pad_pins = instances[name][1]
            if load_pin == "c2p" and pad_pins.get("c2p") in outputs:
                scan_muxes[mux] = (outputs[pad_pins["c2p"]], flipped)

    def scan_outs(net, inverted):
        found = []
        for name, pin, flipped in forward(instances, loads, net, inverted):
            if pin == "A1" and name in scan_muxes:
                port, after = scan_muxes[name]
                found.append((port, flipped != after))
        return found

    # scan-in ports: input pads whose pad cell drives a scan input
    scan_ins = sorted((port for port, (name, pins) in pads.items() if "p2c" in pins
                       and scan_loads(pins["p2c"], False)), key=port_key)
    implied = {port for port, _ in scan_muxes.values()}

    chains, problems, reached = [], [], {}
    for number, port in enumerate(scan_ins):
        net, inverted, order, out = pads[port][1]["p2c"], False, [], None
        while True:
            following = scan_loads(net, inverted)
            ends = scan_outs(net, inverted) if order else []
            where = f"chain {number} ({port}) after {len(order)} cells"
            if len(following) + len(ends) > 1:
                names = [name for name, _ in following] + [name for name, _ in ends]
                problems.append(f"{where} forks to {', '.join(names)}")
                break
            if ends:
                out = ends[0]
                break
            if not following:
                last = order[-1][0] if order else port
                problems.append(f"{where} stops at {last}, which reaches no scan cell and no scan-out port")
                break
            name, inverted = following[0]
            if name in spares:
                problems.append(f"{where} reaches the spare flop {name}")
                break
            if name in reached:
                problems.append(f"{where} reaches {name} a second time, first reached in chain {reached[name]}")
                break
            reached[name] = number
            order.append((name, inverted))
            net = instances[name][1].get("Q")
            if net is None:
                problems.append(f"{where}: {name} has an open Q")
                break
        chains.append({"number": number, "in": port, "cells": order, "out": out})

    # chain count and coverage
    outs = [chain["out"][0] for chain in chains if chain["out"]]
    if len(scan_ins) != len(implied):
        problems.append(f"{len(scan_ins)} scan-in ports but {len(implied)} scan-out ports in the netlist")
    for port in sorted(set(outs), key=port_key):
        if outs.count(port) > 1:
            problems.append(f"{outs.count(port)} chains end on {port}")
    missing = sorted(flops - set(reached))
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")

    edges = {}
    for chain in chains:
        for name, _ in chain["cells"]:
            try:
                edges[name] = edge_of(instances, driver, name)
            except NetlistError as error:
                problems.append(f"chain {chain['number']}: {name}: {error}")
                edges[name] = ("?", "?")
    for chain in chains:
        chain["length"] = sum(1 for name, _ in chain["cells"] if name not in lockups)
    return chains, problems, edges, len(spares), len(implied)


def write_order(path, netlist, chains, edges, spares):
    flops = sum(chain["length"] for chain in chains)
    latches = sum(len(chain["cells"]) for chain in chains) - flops
    digest = hashlib.sha256(open(netlist, "rb").read()).hexdigest()
    lines = [
        f"scan chain order of {os.path.basename(netlist)}",
        f"netlist sha256 {digest}",
        "",
        f"{len(chains)} chains, {flops} scan flops and {latches} lockup latch{'es' if latches != 1 else ''}, "
        f"{spares} spare flops outside.",
        "Shift with test_mode and scan_en high. Position 0 takes the scan-in port. A captured value shows on",
        "the scan-out port after the shift clocks in the to-out column. Polarity is that of the bit held in",
        "each cell, and of the scan-out port, against the bit applied at the scan-in port.",
    ]
    for chain in chains:
        port_out, polarity_out = chain["out"]
        length = chain["length"]
        falling = sum(1 for name, _ in chain["cells"] if edges[name][1] == "falling")
        lines += ["", f"chain {chain['number']}: scan in {chain['in']}, scan out {port_out}, {length} flops "
                      f"({falling} falling-edge)",
                  f"  {'position':>8} {'to out':>6}  {'clock':<26} {'polarity':<9} cell"]
        lines.append(f"  {'in':>8} {'':>6}  {'':<26} {'true':<9} {chain['in']}")
        position = 0
        for name, inverted in chain["cells"]:
            clock, edge = edges[name]
            polarity = "inverted" if inverted else "true"
            if edge.startswith("latch"):
                lines.append(f"  {'':>8} {'':>6}  {edge:<26} {polarity:<9} {name}")
                continue
            lines.append(f"  {position:>8} {length - 1 - position:>6}  {clock + ' ' + edge:<26} {polarity:<9} {name}")
            position += 1
        lines.append(f"  {'out':>8} {'':>6}  {'':<26} {'inverted' if polarity_out else 'true':<9} {port_out}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=CHAINS, help="chains the specification asks for")
    args = parser.parse_args()

    # A stale table must never stand for this netlist.
    if os.path.exists(args.out):
        os.remove(args.out)

    chains, problems, edges, spares, implied = trace(read_netlist(args.netlist))
    if implied != args.chains:
        problems.append(f"the netlist's scan ports imply {implied} chains, the specification {args.chains}")
    for chain in chains:
        print(f"chain {chain['number']}: {chain['in']} to {chain['out'][0] if chain['out'] else '(none)'}, "
              f"{chain['length']} flops")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_order(args.out, args.netlist, chains, edges, spares)
    print(f"{len(chains)} chains traced, {sum(chain['length'] for chain in chains)} scan flops, order in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, NetlistError, KeyError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
