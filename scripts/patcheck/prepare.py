#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from expand import Expander, pattern_number  # noqa: E402
from netlist import Netlist, NetlistError, escape, read_cell_pins  # noqa: E402
from stil import Stil, StilError  # noqa: E402


def package_text(stil, expander, flops):
    tables = list(stil.tables.values())
    most = max(len(table.times) for table in tables)
    periods = ", ".join(str(table.period) for table in tables)
    slots = ", ".join(str(len(table.times)) for table in tables)
    times = ", ".join("'{" + ", ".join(str(time) for time in table.times + [0] * (most - len(table.times))) + "}"
                      for table in tables)
    return "\n".join([
        "package patcheck_design;",
        f"  localparam int INPUTS = {len(expander.inputs)};",
        f"  localparam int OUTPUTS = {len(expander.outputs)};",
        f"  localparam int FLOPS = {max(flops, 1)};",
        f"  localparam int TABLES = {len(tables)};",
        f"  localparam int MOST_SLOTS = {most};",
        f"  localparam longint PERIOD [TABLES] = '{{{periods}}};",
        f"  localparam int SLOTS [TABLES] = '{{{slots}}};",
        f"  localparam longint SLOT_TIME [TABLES][MOST_SLOTS] = '{{{times}}};",
        "endpackage",
        "",
    ])


def wrapper_text(netlist, inputs, outputs, cells):
    lines = ["module patcheck_dut (input logic [patcheck_design::INPUTS-1:0] pins_in,",
             "                     output wire [patcheck_design::OUTPUTS-1:0] pins_out);"]
    controls = [name for name in netlist.port_order if name.startswith("patcheck_")]
    for name in netlist.port_order:
        bounds = netlist.ports[name][1]
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if name in controls:
            lines.append(f"  logic {width}{name} = '0;")
        else:
            lines.append(f"  wire {width}{escape(name)};")
    for index, signal in enumerate(inputs):
        port, bit = netlist.port_bit(signal)
        lines.append(f"  assign {escape(port)}{'' if bit is None else f'[{bit}]'} = pins_in[{index}];")
    for index, signal in enumerate(outputs):
        port, bit = netlist.port_bit(signal)
        lines.append(f"  assign pins_out[{index}] = {escape(port)}{'' if bit is None else f'[{bit}]'};")
    connections = ", ".join(f".{escape(name)}({escape(name)})" for name in netlist.port_order)
    lines.append(f"  \\{netlist.top}  dut ({connections});")
    if "patcheck_load_enable" not in controls:
        lines.append("  logic patcheck_load_enable;")
        lines.append("  logic [patcheck_design::FLOPS-1:0] patcheck_load_value;")
    lines.append("")
    lines.append("  function automatic logic [patcheck_design::FLOPS-1:0] flop_q();")
    for index, cell in enumerate(cells):
        lines.append(f"    flop_q[{index}] = dut.{escape(cell)}.Q;")
    lines.append("  endfunction")
    lines.append("endmodule")
    lines.append("")
    return "\n".join(lines)


def edit_text(text, edits):
    """text with (start, end, replacement) edits, which must not overlap"""
    pieces = []
    last = len(text)
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        if end > last:
            raise NetlistError(f"two edits overlap at character {start}")
        pieces.append(text[end:last])
        pieces.append(replacement)
        last = start
    pieces.append(text[:last])
    return "".join(reversed(pieces))


def add_ports(netlist, ports):
    """edits that give the top module new input ports, as (name, width) pairs"""
    header = netlist.text.index("(", netlist.start) + 1
    names = "".join(f"{name}, " for name, _ in ports)
    declarations = "".join(f"\n input {f'[{width - 1}:0] ' if width > 1 else ''}{name};" for name, width in ports)
    return [(header, header, names), (netlist.body_start, netlist.body_start, declarations)]


def load_netlist_text(netlist, cells):
    """the netlist with a load mux in front of every scan input, for the direct loads

    The simulator ran about twenty times slower once the netlist held a force target or an expression, so
    the load path is made of kit cells and driven through ports of its own.
    """
    edits = add_ports(netlist, [("patcheck_load_enable", 1), ("patcheck_load_value", len(cells))])
    wires = []
    muxes = []
    for index, cell in enumerate(cells):
        start, end = netlist.connection(cell, "SCD")
        original = netlist.text[start:end].strip() or "1'bz"
        edits.append((start, end, f"patcheck_scan_in_{index}"))
        wires.append(f"\n wire patcheck_scan_in_{index};")
        muxes.append(f" sg13g2_mux2_1 patcheck_load_mux_{index} (.A0({original} ), .A1(patcheck_load_value[{index}]), "
                     f".S(patcheck_load_enable), .X(patcheck_scan_in_{index}));\n")
    edits.append((netlist.body_start, netlist.body_start, "".join(wires)))
    edits.append((netlist.end, netlist.end, "".join(muxes)))
    return netlist.simulation_text(edit_text(netlist.text, edits))


def check_design(stil, netlist, expander, cell_pins, order):
    problems = []
    for signal in expander.inputs + expander.outputs:
        try:
            netlist.port_bit(signal)
        except NetlistError as error:
            problems.append(str(error))
    named = set(expander.inputs) | set(expander.outputs)
    for direction in ("input", "output"):
        for bit in netlist.port_bits(direction):
            if bit not in named and not bit.startswith("patcheck_"):
                problems.append(f"{direction} {bit} of {netlist.top} is no signal of the pattern file")
    for chain in stil.chains:
        for cell in chain.cells:
            master = netlist.instances.get(cell, (None,))[0]
            if master is None:
                problems.append(f"scan cell {cell} of {chain.name} is not in the netlist")
            elif not {"SCD", "SCE", "Q"} <= set(cell_pins.get(master, {})):
                problems.append(f"scan cell {cell} of {chain.name} is a {master}, not a scan flop")
    if order:
        view = read_order(order)
        listed = [(chain.scan_in, chain.scan_out, chain.cells) for chain in stil.chains]
        if sorted(listed) != sorted(view):
            problems.append(f"the scan chains differ from the chain order view {order}")
    return problems


def read_order(path):
    """chains of the scan chain order view: scan in, scan out and cells from position 0"""
    chains = []
    for line in open(path):
        words = line.split()
        if line.startswith("chain ") and "scan" in words:
            chains.append([words[4].rstrip(","), words[7].rstrip(","), []])
        elif chains and len(words) >= 5 and words[0].isdigit():
            chains[-1][2].append(words[-1])
    return [tuple(chain) for chain in chains]


def main():
    parser = argparse.ArgumentParser(description="testbench inputs for one pattern check run")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files, for the pin directions")
    parser.add_argument("--mode", choices=("serial", "direct"), required=True)
    parser.add_argument("--patterns", type=int, default=0, help="serial: capture patterns after the chain test")
    parser.add_argument("--order", help="scan chain order view to hold the chains against")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        stil = Stil(open(args.stil).read())
        if args.mode == "serial":
            expander = Expander(stil, lambda _: True, args.patterns)
        else:
            expander = Expander(stil, lambda state: state.captures == 0)
        expander.run()
        netlist = Netlist(args.netlist, args.top)
        cell_pins = read_cell_pins(args.models)
        problems = check_design(stil, netlist, expander, cell_pins, args.order)
    except (StilError, NetlistError, OSError) as error:
        print(f"FAIL {args.stil}: {error}")
        return 1
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1

    cells = [cell for chain in stil.chains for cell in chain.cells]
    with open(os.path.join(args.out, "patcheck_design.sv"), "w") as out:
        out.write(package_text(stil, expander, len(cells)))
    with open(os.path.join(args.out, "netlist.v"), "w") as out:
        if args.mode == "direct":
            out.write(load_netlist_text(netlist, cells))
        else:
            out.write(netlist.simulation_text())
    netlist = Netlist(os.path.join(args.out, "netlist.v"), netlist.top)
    with open(os.path.join(args.out, "patcheck_dut.sv"), "w") as out:
        out.write(wrapper_text(netlist, expander.inputs, expander.outputs, cells))
    with open(os.path.join(args.out, "steps.txt"), "w") as out:
        for step in expander.steps:
            out.write(f"{step.kind} {step.data}\n")

    captures = [number for number in map(pattern_number, expander.capture_labels) if number is not None]
    index = {
        "stil": os.path.abspath(args.stil),
        "netlist": os.path.abspath(args.netlist),
        "mode": args.mode,
        "inputs": expander.inputs,
        "outputs": expander.outputs,
        "tables": list(stil.tables),
        "chains": [{"name": chain.name, "scan_in": chain.scan_in, "scan_out": chain.scan_out,
                    "cells": chain.cells} for chain in stil.chains],
        "steps": [[step.kind, step.label, step.owner, step.procedure, step.vector, step.shift]
                  for step in expander.steps],
        "patterns": len(captures),
        "last_pattern": captures[-1] if captures else 0,
        "all_patterns": expander.captures if not expander.stopped else None,
    }
    with open(os.path.join(args.out, "index.json"), "w") as out:
        json.dump(index, out)
    kinds = {kind: sum(1 for step in expander.steps if step.kind == kind) for kind in "VUFR"}
    print(f"{args.mode}: {len(cells)} scan cells in {len(stil.chains)} chains, {len(expander.inputs)} inputs, "
          f"{len(expander.outputs)} outputs, patterns through {index['last_pattern']}, "
          f"{kinds['V']} vectors, {kinds['U']} direct unloads, {kinds['F']} direct loads, "
          f"{time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
