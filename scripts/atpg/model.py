"""Combinational capture model of a full-scan netlist, with its stuck-at fault list."""

import collections
import json
import re
import sys

import netlist

# node types of the model file
CONST0, CONST1, PI, PPI, XSRC, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX = range(14)
TYPE_NAMES = ["CONST0", "CONST1", "PI", "PPI", "XSRC", "BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MUX"]
MODES = ("capture", "shift", "reset", "free")
SKIPPED_CELLS = re.compile(r"^sg13g2_(fill_|Filler|Corner|antenna|IOPadVdd|IOPadVss|IOPadIOVdd|IOPadIOVss|decap)")
FLOP_PINS = ("CLK", "D", "RESET_B", "SCD", "SCE")
UNITS = [
    (r"^u_core\.u_latency_ring\.u_derand_bank", "derandomizer"),
    (r"^u_core\.u_link_receiver\.", "link receiver"),
    (r"^u_core\.u_hit_map\.", "hit-map builder"),
    (r"^u_core\.u_coincidence\.", "coincidence array"),
    (r"^u_core\.u_stub_selector\.", "stub selector"),
    (r"^u_core\.u_latency_ring\.", "latency ring"),
    (r"^u_core\.u_memory_bist\.", "BIST"),
    (r"^u_core\.u_config_ring\.", "register ring"),
    (r"^u_core\.u_fast_command\.", "fast command"),
    (r"^u_core\.u_clock_reset\.|^clockgate\$|^clkbuf_|^clkload", "clock and reset"),
    (r"^u_pad_", "pads"),
    (r"^spare_", "spares"),
]


def unit_of_name(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def read_macro_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        text = open(path).read()
        for cell, body in netlist.liberty_groups(text):
            for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)[^)]*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
                if match.group(2) == "output":
                    outputs[cell].add(match.group(1))
    return outputs


def read_scan_order(path):
    chains = []
    for line in open(path):
        head = re.match(r"^chain (\d+): scan in (\S+), scan out (\S+), (\d+) flops", line)
        if head:
            chains.append({"index": int(head.group(1)), "scan_in": head.group(2), "scan_out": head.group(3),
                           "length": int(head.group(4)), "cells": []})
            continue
        row = re.match(r"^\s+(\d+)\s+(\d+)\s+(\S+)\s+(rising|falling)\s+(true|false)\s+(\S+)\s*$", line)
        if row:
            if row.group(5) != "true":
                raise ValueError("inverting scan cell %s is not modelled" % row.group(6))
            chains[-1]["cells"].append((row.group(6), row.group(4)))
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise ValueError("chain %d lists %d of %d cells" % (chain["index"], len(chain["cells"]), chain["length"]))
    return chains


class Model:
    def __init__(self):
        self.types = []
        self.inputs = []
        self.names = []

    def add(self, kind, inputs=(), name=None):
        self.types.append(kind)
        self.inputs.append(list(inputs))
        self.names.append(name)
        return len(self.types) - 1


def build(args):
    design = netlist.Netlist(args.netlist)
    protocol = json.load(open(args.protocol))
    used = set(instance.cell for instance in design.instances)
    cells = netlist.read_liberty(args.liberty, used)
    macro_outputs = read_macro_outputs(args.macro_liberty) if args.macro_liberty else {}
    for cell in cells.values():
        cell.inputs = list(dict.fromkeys(cell.inputs))
        cell.outputs = list(dict.fromkeys(cell.outputs))
    chains = read_scan_order(args.scan_order)
    scan_position = {}
    for chain in chains:
        for position, (name, edge) in enumerate(chain["cells"]):
            scan_position[name] = (chain["index"], position, edge)

    # instance-level connectivity
    logic = []
    unknown = set()
    for instance in design.instances:
        if SKIPPED_CELLS.match(instance.cell):
            continue
        if instance.cell not in cells and instance.cell not in macro_outputs:
            unknown.add(instance.cell)
            continue
        logic.append(instance)
    if unknown:
        raise ValueError("cells without a function: %s" % " ".join(sorted(unknown)))

    def pin_is_output(instance, pin):
        if instance.cell in macro_outputs:
            return pin.split("[")[0] in macro_outputs[instance.cell]
        return pin in cells[instance.cell].outputs

    driver = {}
    readers = collections.defaultdict(list)
    for instance in logic:
        for pin, net in instance.pins.items():
            if pin_is_output(instance, pin):
                if net in driver:
                    raise ValueError("net %s has two drivers" % net)
                driver[net] = (instance, pin)
            else:
                readers[net].append((instance, pin))
    top_inputs = set(design.inputs)
    top_outputs = set(design.outputs)

    # clock network, traced from every clock pin back to the pads
    clock_cells = {}
    clock_nets = set()
    static_clock_nets = set()
    errors = []

    def clock_sinks(instance):
        cell = cells.get(instance.cell)
        if cell is not None and (cell.flop or cell.clock_gate):
            return ["CLK"]
        if instance.cell in macro_outputs:
            return [pin for pin in instance.pins if pin.endswith("_CLK")]
        return []

    work = []
    for instance in logic:
        for pin in clock_sinks(instance):
            if pin in instance.pins:
                work.append(instance.pins[pin])
    while work:
        net = work.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net in top_inputs:
            continue
        if net not in driver or net in ("1'b0", "1'b1"):
            static_clock_nets.add(net)
            continue
        instance, pin = driver[net]
        cell = cells.get(instance.cell)
        if cell is not None and not cell.inputs and pin in cell.functions:
            static_clock_nets.add(net)
            continue
        if cell is None:
            errors.append("clock net %s comes from macro %s" % (net, instance.name))
            continue
        function = cell.functions.get(pin, "")
        if cell.clock_gate:
            clock_cells[instance.name] = ("gate", ["CLK"])
        elif cell.pad:
            clock_cells[instance.name] = ("pad", ["pad"])
        elif re.fullmatch(r"\(?!?\(?A\)?\)?", function.replace(" ", "")):
            clock_cells[instance.name] = ("inv" if "!" in function else "buf", ["A"])
        elif instance.cell.startswith("sg13g2_mux2"):
            clock_cells[instance.name] = ("mux", ["A0", "A1"])
        else:
            errors.append("clock net %s is driven by %s (%s)" % (net, instance.name, instance.cell))
            continue
        for input_pin in clock_cells[instance.name][1]:
            if input_pin in instance.pins:
                work.append(instance.pins[input_pin])
    data_reads = []
    for net in clock_nets - static_clock_nets:
        for instance, pin in readers[net]:
            kind = clock_cells.get(instance.name)
            if kind is not None and pin in kind[1]:
                continue
            if pin in clock_sinks(instance):
                continue
            data_reads.append((net, instance.name, pin))
    if errors:
        raise ValueError("\n".join(errors))

    # nodes
    model = Model()
    net_node = {}
    pending = []           # (node, position, net) to resolve once every driver exists
    pi_node = {}
    pi_data_node = {}
    clock_inputs = [protocol["clock"]] + protocol.get("held_clocks", [])
    for name in design.inputs:
        pi_node[name] = model.add(PI, name=name)
    for name in clock_inputs:
        # the value of a clock port as read by logic rather than by a clock pin
        pi_data_node[name] = model.add(PI, name=name + "@data")
    constant = {"0": model.add(CONST0, name="1'b0"), "1": model.add(CONST1, name="1'b1")}

    def net_input(node, net):
        pending.append((node, len(model.inputs[node]), net))
        model.inputs[node].append(None)

    sites = {}             # (instance, pin) -> node
    pin_nodes = {}
    flops = []
    macro_inputs = []
    observed_outputs = []

    def expression_node(expression, variables, clock):
        op = expression.op
        if op == "var":
            return variables[expression.args[0]]
        if op == "const":
            return constant[str(expression.args[0])]
        if op == "not":
            inner = expression.args[0]
            if clock:
                return expression_node(inner, variables, clock)
            if inner.op == "and":
                return model.add(NAND, [expression_node(arg, variables, clock) for arg in inner.args])
            if inner.op == "or":
                return model.add(NOR, [expression_node(arg, variables, clock) for arg in inner.args])
            if inner.op == "xor":
                return model.add(XNOR, [expression_node(arg, variables, clock) for arg in inner.args])
            return model.add(NOT, [expression_node(inner, variables, clock)])
        kind = {"and": AND, "or": OR, "xor": XOR}[op]
        return model.add(kind, [expression_node(arg, variables, clock) for arg in expression.args])

    def input_pin(instance, pin):
        node = model.add(BUF, name="%s/%s" % (instance.name, pin))
        net = instance.pins.get(pin)
        if net is None:
            model.inputs[node].append(model.add(XSRC, name="%s/%s:open" % (instance.name, pin)))
        else:
            net_input(node, net)
        sites[(instance.name, pin)] = node
        pin_nodes[(instance.name, pin)] = node
        return node

    def drive(instance, pin, node):
        sites[(instance.name, pin)] = node
        net = instance.pins.get(pin)
        if net is not None:
            net_node[net] = node

    for instance in logic:
        cell = cells.get(instance.cell)
        if cell is None:
            # macro: inputs observed only in the free mode, outputs unknown
            for pin, net in instance.pins.items():
                if pin_is_output(instance, pin):
                    node = model.add(XSRC, name="%s/%s" % (instance.name, pin))
                    drive(instance, pin, node)
                else:
                    node = input_pin(instance, pin)
                    macro_inputs.append(node)
            continue
        if cell.pad:
            if "p2c" in cell.outputs:
                node = model.add(BUF, name="%s/p2c" % instance.name)
                net_input(node, instance.pins["pad"])
                drive(instance, "p2c", node)
            elif "c2p" in cell.inputs:
                node = input_pin(instance, "c2p")
                port = instance.pins.get("pad")
                if port is not None:
                    output = model.add(BUF, [node], name=port)
                    net_node[port] = output
                    observed_outputs.append((port, output))
            else:
                raise ValueError("pad %s of unknown kind" % instance.name)
            continue
        variables = {pin: input_pin(instance, pin) for pin in cell.inputs}
        if cell.flop:
            position = scan_position.get(instance.name)
            if position is None:
                q = model.add(XSRC, name="%s/Q" % instance.name)
            else:
                q = model.add(PPI, name="%s/Q" % instance.name)
            drive(instance, "Q", q)
            if "Q_N" in cell.outputs:
                drive(instance, "Q_N", model.add(NOT, [q], name="%s/Q_N" % instance.name))
            data = model.add(MUX, [variables["SCE"], variables["D"], variables["SCD"]])
            hold = model.add(MUX, [variables["CLK"], q, data])
            after = model.add(AND, [variables["RESET_B"], hold], name="%s/next" % instance.name)
            flops.append({"name": instance.name, "q": q, "next": after, "scan": position,
                          "pins": [variables[pin] for pin in FLOP_PINS]})
            continue
        if cell.clock_gate:
            enable = model.add(OR, [variables["GATE"], variables["SCE"]])
            drive(instance, "GCLK", model.add(AND, [variables["CLK"], enable], name="%s/GCLK" % instance.name))
            continue
        clock = instance.name in clock_cells
        if instance.cell.startswith("sg13g2_mux2"):
            drive(instance, "X", model.add(MUX, [variables["S"], variables["A0"], variables["A1"]],
                                          name="%s/X" % instance.name))
            continue
        for pin in cell.outputs:
            function = cell.functions.get(pin)
            if function is None:
                raise ValueError("output %s of %s has no function" % (pin, instance.cell))
            tree = netlist.parse_function(function)
            if tree.op == "var" or (tree.op == "not" and tree.args[0].op == "var" and clock):
                root = model.add(BUF, [expression_node(tree, variables, clock)])
            elif tree.op == "const":
                root = model.add(CONST1 if tree.args[0] else CONST0)
            else:
                root = expression_node(tree, variables, clock)
            model.names[root] = "%s/%s" % (instance.name, pin)
            drive(instance, pin, root)

    # clock pads give presence of a pulse to clock pins, and their level to logic
    for instance in logic:
        if instance.name in clock_cells and clock_cells[instance.name][0] == "pad":
            port = instance.pins["pad"]
            if port not in clock_inputs:
                raise ValueError("clock port %s is missing from the protocol" % port)

    clock_pin_nodes = set()
    for instance in logic:
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        if cell.flop or cell.clock_gate:
            clock_pin_nodes.add(pin_nodes[(instance.name, "CLK")])
        elif instance.name in clock_cells and clock_cells[instance.name][0] != "pad":
            for pin in clock_cells[instance.name][1]:
                clock_pin_nodes.add(pin_nodes[(instance.name, pin)])

    floating = []
    for node, position, net in pending:
        if node in clock_pin_nodes and net in static_clock_nets:
            # a clock pin on a tie or on no driver never sees a pulse
            source = constant["0"]
        elif net in ("1'b0", "1'b1"):
            source = constant[net[-1]]
        elif net in top_inputs:
            source = pi_node[net]
        elif net in net_node:
            source = net_node[net]
        else:
            floating.append(net)
            source = model.add(XSRC, name=net + ":floating")
        model.inputs[node][position] = source

    # clock pins read a pulse, logic reads a level
    data_readers = set((name, pin) for _, name, pin in data_reads)
    for (name, pin), node in pin_nodes.items():
        if (name, pin) not in data_readers:
            continue
        source = model.inputs[node][0]
        if model.types[source] == PI and model.names[source] in pi_data_node:
            model.inputs[node][0] = pi_data_node[model.names[source]]
        else:
            raise ValueError("logic reads clock net at %s/%s inside the tree" % (name, pin))

    padded = dict(observed_outputs)
    for port in design.outputs:
        if port in padded:
            continue
        if port not in net_node:
            raise ValueError("output %s has no driver" % port)
        observed_outputs.append((port, model.add(BUF, [net_node[port]], name=port)))

    return dict(design=design, model=model, cells=cells, chains=chains, flops=flops, sites=sites,
                clock_cells=clock_cells, macro_inputs=macro_inputs, outputs=observed_outputs,
                protocol=protocol, floating=floating, data_reads=data_reads, driver=driver, readers=readers,
                logic=logic, macro_outputs=macro_outputs, pi_node=pi_node, pi_data_node=pi_data_node,
                clock_pin_nodes=clock_pin_nodes, pin_nodes=pin_nodes, static_clock_nets=static_clock_nets,
                clock_inputs=clock_inputs, constant=constant)


def clock_edges(built):
    """Edge of each flop from the inversions between its clock pin and the clock pad."""
    driver = built["driver"]
    clock_cells = built["clock_cells"]
    edges = {}
    for instance in built["logic"]:
        cell = built["cells"].get(instance.cell)
        if cell is None or not cell.flop:
            continue
        net = instance.pins.get("CLK")
        inversions = 0
        source = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net not in driver:
                source = net if net in built["pi_node"] else None
                break
            owner, _ = driver[net]
            kind = clock_cells.get(owner.name)
            if kind is None:
                break
            if kind[0] == "inv":
                inversions += 1
            if kind[0] == "pad":
                source = owner.pins["pad"]
                break
            if kind[0] == "mux":
                # the test clock mux passes the pin that the protocol selects
                test_pin = built["protocol"]["clock_mux_test_input"]
                net = owner.pins[test_pin]
                continue
            net = owner.pins.get(kind[1][0])
        edges[instance.name] = (source, "falling" if inversions % 2 else "rising")
    return edges


def topological(model):
    count = len(model.types)
    fanout_count = [0] * count
    fanouts = [[] for _ in range(count)]
    for node in range(count):
        for source in model.inputs[node]:
            fanouts[source].append(node)
            fanout_count[node] += 1
    ready = collections.deque(node for node in range(count) if fanout_count[node] == 0)
    order = []
    while ready:
        node = ready.popleft()
        order.append(node)
        for reader in fanouts[node]:
            fanout_count[reader] -= 1
            if fanout_count[reader] == 0:
                ready.append(reader)
    if len(order) != count:
        loop = [model.names[node] for node in range(count) if fanout_count[node]][:20]
        raise ValueError("combinational loop through %s" % loop)
    return order


class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first > second:
                first, second = second, first
            self.parent[second] = first


def finish(built):
    model = built["model"]
    cells = built["cells"]
    protocol = built["protocol"]
    order = topological(model)
    renumber = {old: new for new, old in enumerate(order)}
    types = [model.types[old] for old in order]
    inputs = [[renumber[source] for source in model.inputs[old]] for old in order]
    names = [model.names[old] for old in order]

    def node(old):
        return renumber[old]

    # scan flops in chain order, with their edge
    edges = clock_edges(built)
    flop_by_name = {flop["name"]: flop for flop in built["flops"]}
    scan_flops = []
    for chain in built["chains"]:
        for position, (name, edge) in enumerate(chain["cells"]):
            flop = flop_by_name.get(name)
            if flop is None:
                raise ValueError("scan cell %s is no flop of the netlist" % name)
            source, traced = edges[name]
            if source != protocol["clock"]:
                raise ValueError("scan flop %s is clocked from %s in test mode" % (name, source))
            if traced != edge:
                raise ValueError("scan flop %s: %s edge in the order view, %s traced" % (name, edge, traced))
            # a bit must never pass two flops in one shift pulse
            if edge == "falling" and position and chain["cells"][position - 1][1] == "rising":
                raise ValueError("chain %d: falling-edge flop %s follows a rising-edge flop" % (chain["index"], name))
            scan_flops.append(dict(flop, chain=chain["index"], position=position, edge=edge))

    # second frame: falling-edge flops see the rising-edge flops already updated
    count = len(types)
    rising_q = {}
    for flop in scan_flops:
        if flop["edge"] == "rising":
            rising_q[node(flop["q"])] = node(flop["next"])
    depends = [False] * count
    for index in range(count):
        if index in rising_q:
            depends[index] = True
        elif types[index] not in (PI, PPI, XSRC, CONST0, CONST1):
            depends[index] = any(depends[source] for source in inputs[index])
    copies = {}
    second_q = {}

    def copy(index):
        if not depends[index]:
            return index
        if index in copies:
            return copies[index]
        if index in rising_q:
            types.append(BUF)
            inputs.append([rising_q[index]])
            names.append(names[index] + "@2")
            copies[index] = len(types) - 1
            second_q[index] = copies[index]
            return copies[index]
        stack = [(index, False)]
        while stack:
            current, expanded = stack.pop()
            if current in copies or not depends[current]:
                continue
            if current in rising_q:
                copy(current)
                continue
            if not expanded:
                stack.append((current, True))
                for source in inputs[current]:
                    if depends[source] and source not in copies:
                        stack.append((source, False))
                continue
            types.append(types[current])
            inputs.append([copies.get(source, source) if depends[source] else source for source in inputs[current]])
            names.append((names[current] or "") + "@2")
            copies[current] = len(types) - 1
        return copies[index]

    for flop in scan_flops:
        flop["q_node"] = node(flop["q"])
        flop["pin_nodes"] = [node(pin) for pin in flop["pins"]]
        if flop["edge"] == "falling":
            flop["observe"] = copy(node(flop["next"]))
        else:
            flop["observe"] = node(flop["next"])

    # primary inputs and their values in each mode
    constraints = protocol["constraints"]
    clock_inputs = built["clock_inputs"]
    primary = []
    for name, old in list(built["pi_node"].items()) + [(name + "@data", old) for name, old in built["pi_data_node"].items()]:
        port = name.split("@")[0]
        values = {}
        for mode in MODES:
            if mode == "free":
                values[mode] = "F"
            elif port in clock_inputs:
                pulsing = port == protocol["clock"] and mode in ("capture", "shift")
                if name.endswith("@data"):
                    values[mode] = "X" if pulsing else "0"
                else:
                    values[mode] = "1" if pulsing else "0"
            elif port in constraints[mode]:
                values[mode] = str(constraints[mode][port])
            else:
                values[mode] = "F"
        primary.append((node(old), name, values))

    # observation points
    outputs = [(name, node(old)) for name, old in built["outputs"]]
    observe = {"capture": [], "shift": [], "reset": [], "free": []}
    for index, flop in enumerate(scan_flops):
        for mode in ("capture", "shift", "reset"):
            observe[mode].append((flop["observe"], "f%d" % index))
        for pin, pin_node in zip(FLOP_PINS, flop["pin_nodes"]):
            observe["free"].append((pin_node, "p%d.%s" % (index, pin)))
    scan_outputs = set(chain["scan_out"] for chain in built["chains"])
    for index, (name, output) in enumerate(outputs):
        for mode in ("capture", "free"):
            observe[mode].append((output, "o%d" % index))
        if name in scan_outputs:
            observe["shift"].append((output, "o%d" % index))
    for old in built["macro_inputs"]:
        observe["free"].append((node(old), "m%s" % names[node(old)]))

    # fault universe: both stuck-at values on every pin
    sites = built["sites"]
    faults = []
    clock_sites = set(node(old) for old in built["clock_pin_nodes"])
    for instance in built["logic"]:
        cell = cells.get(instance.cell)
        if cell is None:
            pins = sorted(instance.pins)
        elif cell.pad:
            pins = ["p2c"] if "p2c" in cell.outputs else ["c2p"]
        else:
            pins = cell.inputs + cell.outputs
        for pin in pins:
            old = sites.get((instance.name, pin))
            if old is None:
                continue
            first = node(old)
            site_list = [first]
            if first in copies:
                site_list.append(copies[first])
            if first in second_q:
                site_list.append(second_q[first])
            for stuck in (0, 1):
                faults.append(dict(instance=instance.name, pin=pin, cell=instance.cell, stuck=stuck,
                                   sites=site_list))
    for output_name, output in outputs:
        for source in inputs[output]:
            clock_sites.discard(source)
    is_clock = [False] * len(types)
    for instance_name, (kind, clock_pins) in built["clock_cells"].items():
        for pin in clock_pins + ["X", "Y", "GCLK", "p2c"]:
            old = sites.get((instance_name, pin))
            if old is not None:
                is_clock[node(old)] = True
    for index in clock_sites:
        is_clock[index] = True
    for index, copy_index in copies.items():
        if is_clock[index]:
            is_clock[copy_index] = True

    # collapsing by equivalence
    fault_index = {(fault["instance"], fault["pin"], fault["stuck"]): number for number, fault in enumerate(faults)}
    sets = UnionFind(len(faults))
    top_outputs = set(built["design"].outputs)
    for net, (owner, pin) in built["driver"].items():
        readers = built["readers"].get(net, [])
        if len(readers) != 1 or net in top_outputs:
            continue
        reader, reader_pin = readers[0]
        for stuck in (0, 1):
            first = fault_index.get((owner.name, pin, stuck))
            second = fault_index.get((reader.name, reader_pin, stuck))
            if first is not None and second is not None:
                sets.union(first, second)
    for instance in built["logic"]:
        cell = cells.get(instance.cell)
        if cell is None or cell.pad or cell.flop or cell.clock_gate or instance.name in built["clock_cells"]:
            continue
        if len(cell.outputs) != 1 or instance.cell.startswith("sg13g2_mux2"):
            continue
        output = cell.outputs[0]
        tree = netlist.parse_function(cell.functions[output])
        inverted = False
        if tree.op == "not":
            inverted = True
            tree = tree.args[0]
        if tree.op == "var":
            rules = [(tree.args[0], 0, 0 ^ inverted), (tree.args[0], 1, 1 ^ inverted)]
        elif tree.op in ("and", "or") and all(arg.op == "var" for arg in tree.args):
            controlling = 0 if tree.op == "and" else 1
            rules = [(arg.args[0], controlling, controlling ^ inverted) for arg in tree.args]
        else:
            continue
        for pin, stuck, output_stuck in rules:
            first = fault_index.get((instance.name, pin, stuck))
            second = fault_index.get((instance.name, output, output_stuck))
            if first is not None and second is not None:
                sets.union(first, second)
    for number, fault in enumerate(faults):
        fault["rep"] = sets.find(number)

    # unused: no path from any site to an observation point
    fanouts = [[] for _ in range(len(types))]
    for index, sources in enumerate(inputs):
        for source in sources:
            fanouts[source].append(index)
    reaches = [False] * len(types)
    for mode_points in observe.values():
        for point, _ in mode_points:
            reaches[point] = True
    for index in range(len(types) - 1, -1, -1):
        if not reaches[index]:
            reaches[index] = any(reaches[reader] for reader in fanouts[index])
    # tied: constant with every input free
    level = [None] * len(types)
    for index in range(len(types)):
        kind = types[index]
        if kind in (CONST0, CONST1):
            level[index] = kind - CONST0
        elif kind in (PI, PPI, XSRC):
            level[index] = None
        else:
            level[index] = evaluate(kind, [level[source] for source in inputs[index]])
    for fault in faults:
        if not any(reaches[site] for site in fault["sites"]):
            fault["pre"] = "UU"
        elif all(level[site] == fault["stuck"] for site in fault["sites"]) and not any(is_clock[site] for site in fault["sites"]):
            fault["pre"] = "TI"
        else:
            fault["pre"] = ""
    return dict(types=types, inputs=inputs, names=names, scan_flops=scan_flops, primary=primary,
                observe=observe, faults=faults, is_clock=is_clock, outputs=outputs, copies=copies)


def evaluate(kind, values):
    if kind == BUF:
        return values[0]
    if kind == NOT:
        return None if values[0] is None else 1 - values[0]
    if kind in (AND, NAND):
        result = 0 if 0 in values else (None if None in values else 1)
        return result if kind == AND or result is None else 1 - result
    if kind in (OR, NOR):
        result = 1 if 1 in values else (None if None in values else 0)
        return result if kind == OR or result is None else 1 - result
    if kind in (XOR, XNOR):
        if None in values:
            return None
        result = sum(values) % 2
        return result if kind == XOR else 1 - result
    if kind == MUX:
        select, low, high = values
        if select == 0:
            return low
        if select == 1:
            return high
        return low if low == high and low is not None else None
    raise ValueError(kind)


def assign_units(built):
    units = {}
    driver_outputs = collections.defaultdict(list)
    for net, (owner, pin) in built["driver"].items():
        driver_outputs[owner.name].append(net)
    readers = built["readers"]
    sys.setrecursionlimit(1000000)

    # a spare that a change has wired into the logic belongs to the logic around it
    constants = set(net for net, (owner, _) in built["driver"].items()
                    if built["cells"].get(owner.cell) is not None and not built["cells"][owner.cell].inputs)
    constants.update(("1'b0", "1'b1"))
    wired_spares = set()
    for instance in built["logic"]:
        cell = built["cells"].get(instance.cell)
        if unit_of_name(instance.name) == "spares" and cell is not None and cell.inputs:
            if any(instance.pins.get(pin) not in constants for pin in cell.inputs if pin in instance.pins):
                wired_spares.add(instance.name)

    def unit(name, active):
        if name in units:
            return units[name]
        named = None if name in wired_spares else unit_of_name(name)
        if named is not None:
            units[name] = named
            return named
        if name in active:
            return None
        active.add(name)
        votes = collections.Counter()
        for net in driver_outputs.get(name, []):
            for reader, _ in readers.get(net, []):
                found = unit(reader.name, active)
                if found is not None:
                    votes[found] += 1
        active.discard(name)
        result = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else "unconnected"
        units[name] = result
        return result

    for instance in built["logic"]:
        unit(instance.name, set())
    return units


def write(built, finished, model_path, meta_path):
    types, inputs = finished["types"], finished["inputs"]
    faults = finished["faults"]
    is_clock = finished["is_clock"]
    with open(model_path, "w") as out:
        out.write("atpg-model 1\nnodes %d\n" % len(types))
        for kind, sources in zip(types, inputs):
            out.write("%d %d %s\n" % (kind, len(sources), " ".join(map(str, sources))))
        out.write("pis %d\n" % len(finished["primary"]))
        for index, name, values in finished["primary"]:
            out.write("%d %s %s\n" % (index, name, " ".join(values[mode] for mode in MODES)))
        out.write("flops %d\n" % len(finished["scan_flops"]))
        for flop in finished["scan_flops"]:
            out.write("%d %d\n" % (flop["q_node"], flop["observe"]))
        resets = built["protocol"]["resets"]
        out.write("resets %d %s\n" % (len(resets), " ".join(resets)))
        chains = built["chains"]
        out.write("chains %d\n" % len(chains))
        first = 0
        pi_index = {name: index for index, name in enumerate(name for _, name, _ in finished["primary"])}
        for chain in chains:
            out.write("%d %d %d\n" % (pi_index[chain["scan_in"]], first, chain["length"]))
            first += chain["length"]
        for mode in MODES:
            points = finished["observe"][mode]
            out.write("observe %s %d\n" % (mode, len(points)))
            for point, label in points:
                out.write("%d %s\n" % (point, label))
        representatives = [number for number, fault in enumerate(faults) if fault["rep"] == number]
        out.write("faults %d\n" % len(representatives))
        for number in representatives:
            fault = faults[number]
            sites = " ".join("%d:%d" % (site, 0 if is_clock[site] else fault["stuck"]) for site in fault["sites"])
            out.write("%d %s %d %s\n" % (number, fault["pre"] or "-", len(fault["sites"]), sites))
    units = assign_units(built)
    meta = {
        "design": built["design"].name,
        "inputs": built["design"].inputs,
        "outputs": [name for name, _ in finished["outputs"]],
        "primary": [name for _, name, _ in finished["primary"]],
        "chains": built["chains"],
        "protocol": built["protocol"],
        "faults": [[fault["instance"], fault["pin"], fault["cell"], fault["stuck"], fault["rep"], fault["pre"],
                    units.get(fault["instance"], "unconnected")] for fault in faults],
        "nodes": len(types),
        "frame_two_nodes": len(finished["copies"]),
    }
    with open(meta_path, "w") as out:
        json.dump(meta, out)


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-order", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--model", required=True)
    parser.add_argument("--meta", required=True)
    args = parser.parse_args()
    built = build(args)
    finished = finish(built)
    write(built, finished, args.model, args.meta)
    faults = finished["faults"]
    print("model: %d nodes (%d in the second frame), %d scan flops, %d outputs" % (
        len(finished["types"]), len(finished["copies"]), len(finished["scan_flops"]), len(finished["outputs"])))
    print("faults: %d, %d after collapsing" % (len(faults), sum(1 for n, f in enumerate(faults) if f["rep"] == n)))


if __name__ == "__main__":
    main()
