#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated with the same random values on every register, macro and pad output, keyed by
instance name, and with the test inputs held at 0. An input pin of a register, macro or pad whose value
differs between the two is a changed endpoint. Its fan-in cone in the new netlist is copied into the routed
one, back to the first nets whose values the routed netlist already has, and the gates that no longer drive
anything are swept. The edits are written as Tcl for the layout database.
"""

import argparse
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Values are 512 patterns at once, in eight groups of 64 with a one in 2, 4, 16, 64 and 256, and a zero in
# 4, 16 and 64. Wide OR and AND terms, such as a one-hot position encoder, then see both values.
CHUNK = 64
DENSITIES = (("and", 1), ("and", 2), ("and", 4), ("and", 6), ("and", 8), ("or", 2), ("or", 4), ("or", 6))
WIDTH = CHUNK * len(DENSITIES)
MASK = (1 << WIDTH) - 1


# gates whose complement has the same inputs, and the output pin of each
TWINS = {"sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"), "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X")}


def pattern(generator):
    value = 0
    for index, (kind, words) in enumerate(DENSITIES):
        chunk = generator.getrandbits(CHUNK)
        for _ in range(words - 1):
            other = generator.getrandbits(CHUNK)
            chunk = chunk & other if kind == "and" else chunk | other
        value |= chunk << (CHUNK * index)
    return value


# liberty: directions, functions and the kind of each cell
def read_liberty(path, cells, logic):
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_close < 0:
                sys.exit(f"{path}: cell {name} is not closed")
            if 0 <= next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        body = text[start:index]
        cell = {"pins": {}, "functions": {}, "clocks": set(), "sequential": not logic}
        if re.search(r'\b(ff|latch|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
            cell["sequential"] = True
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
            pin_name = pin.group(2)
            tail = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', tail)
            if not direction:
                continue
            cell["pins"].setdefault(pin_name, direction.group(1))
            head = tail.split("pin (")[0].split("pin(")[0]
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
            if function and direction.group(1) == "output":
                cell["functions"][pin_name] = function.group(1)
            if re.search(r'\bclock\s*:\s*"?true"?', head):
                cell["clocks"].add(pin_name)
        cells.setdefault(name, cell)


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return lambda values: value
    code = compile(expression.strip(), text, "eval")
    return lambda values: eval(code, {}, values) & MASK


# flat structural verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(){},.;]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    widths = {}
    ports = {}
    instances = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout", "wire"):
            kind = token
            index += 1
            bus = None
            if tokens[index].startswith("["):
                high, low = map(int, tokens[index][1:-1].split(":"))
                bus = (high, low)
                index += 1
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = clean(tokens[index])
                    if bus:
                        widths[name] = bus
                    if kind != "wire":
                        bits = [name]
                        if bus:
                            bits = [f"{name}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
                        for bit in bits:
                            ports[bit] = kind
                index += 1
            index += 1
        elif token in ("module", "endmodule"):
            while index < len(tokens) and tokens[index] != ";" and token == "module":
                index += 1
            index += 1
        elif token == "assign":
            sys.exit(f"{path}: assign statements are not read")
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            master = token
            name = clean(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    nets = []
                    while tokens[index] != ")":
                        if tokens[index] not in ("{", "}", ","):
                            nets.append(clean(tokens[index]))
                        index += 1
                    index += 1
                    if len(nets) == 1 and nets[0] in widths:
                        high, low = widths[nets[0]]
                        step = 1 if high >= low else -1
                        nets = [f"{nets[0]}[{bit}]" for bit in range(high, low - step, -step)]
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    elif nets:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                else:
                    index += 1
            index += 2
            instances[name] = (master, pins)
        else:
            index += 1
    return ports, instances


class Design:
    def __init__(self, path, cells, held):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in list(self.instances.items()):
            if master not in cells and not pins:
                del self.instances[name]
                continue
            if master not in cells:
                sys.exit(f"{path}: no view gives the pins of {master} ({name})")
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.held = set()
        for port in held:
            pads = [name for name, (master, pins) in self.instances.items() if port in pins.values()]
            if not pads:
                sys.exit(f"{path}: no pad reads port {port}")
            for pad in pads:
                master, pins = self.instances[pad]
                for pin, net in pins.items():
                    if self.direction(master, pin) == "output":
                        self.held.add(net)

    def direction(self, master, pin):
        cell = self.cells[master]
        base = pin.split("[")[0]
        return cell["pins"].get(pin, cell["pins"].get(base))

    def combinational(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return not cell["sequential"] and bool(cell["functions"])

    def simulate(self, seeds):
        """Net values, and the nets whose values depend on a held input."""
        values = {}
        tainted = set()
        for net in self.held:
            values[net] = 0
            tainted.add(net)
        for net, (name, pin) in self.driver.items():
            if net in values:
                continue
            master = self.instances[name][0]
            if not self.combinational(name):
                seed = seeds(name)
                values[net] = (~seed & MASK) if pin in ("Q_N", "QN") else seed
        for port, kind in self.ports.items():
            if kind == "input" and port not in values:
                values[port] = seeds("port " + port)
        order = []
        state = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values or state.get(current) == 2:
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                inputs = [input_net for input_pin, input_net in self.instances[name][1].items()
                          if self.direction(self.instances[name][0], input_pin) == "input"]
                pending = [input_net for input_net in inputs if input_net not in values and state.get(input_net) != 2
                           and input_net in self.driver]
                if state.get(current) == 1 or not pending:
                    state[current] = 2
                    order.append(current)
                    stack.pop()
                    self.evaluate(current, values, tainted)
                else:
                    state[current] = 1
                    for input_net in pending:
                        if state.get(input_net) == 1:
                            sys.exit(f"combinational loop through {input_net}")
                        stack.append(input_net)
        return values, tainted

    def evaluate(self, net, values, tainted):
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        function = self.cells[master]["compiled"][pin]
        arguments = {}
        for input_pin, input_net in pins.items():
            if self.direction(master, input_pin) == "input":
                if input_net not in values:
                    values[input_net] = 0
                    tainted.add(input_net)
                arguments[input_pin] = values[input_net]
                if input_net in tainted:
                    tainted.add(net)
        try:
            values[net] = function(arguments)
        except NameError as error:
            sys.exit(f"{name} ({master}): an input pin is not connected ({error})")


class Prover:
    """Proves a net of the new netlist equal to a net of the routed one, by a SAT miter of their cones."""

    def __init__(self, routed, new, solver, limit):
        self.designs = {"routed": routed, "new": new}
        self.solver = solver
        self.limit = limit
        self.proved = 0
        self.refuted = 0

    def prove(self, new_net, routed_net, complement=False):
        variables = {}
        clauses = []

        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        false = variable(("false",))
        clauses.append([-false])
        gates = 0

        def literal(side, net):
            nonlocal gates
            design = self.designs[side]
            if net in design.held:
                return false
            if net not in design.driver:
                if design.ports.get(net) == "input":
                    return variable(("port", net))
                return false
            name, pin = design.driver[net]
            if not design.combinational(name):
                source = variable(("source", name))
                return -source if pin in ("Q_N", "QN") else source
            key = (side, net)
            if key in variables:
                return variables[key]
            output = variable(key)
            gates += 1
            if gates > self.limit:
                raise OverflowError
            master, pins = design.instances[name]
            inputs = [(input_pin, literal(side, input_net)) for input_pin, input_net in sorted(pins.items())
                      if design.direction(master, input_pin) == "input"]
            function = design.cells[master]["compiled"][pin]
            for row in itertools.product((0, 1), repeat=len(inputs)):
                value = function({input_pin: bit for (input_pin, _), bit in zip(inputs, row)}) & 1
                clause = [-lit if bit else lit for (_, lit), bit in zip(inputs, row)]
                clause.append(output if value else -output)
                clauses.append(clause)
            return output

        try:
            left = literal("new", new_net)
            right = literal("routed", routed_net)
        except (OverflowError, RecursionError):
            return False
        miter = variable(("miter",))
        if complement:
            right = -right
        clauses += [[-miter, left, right], [-miter, -left, -right], [miter]]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
            cnf.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run([self.solver, "-dimacs", cnf.name], capture_output=True, text=True, timeout=300)
        finally:
            os.unlink(cnf.name)
        answer = result.stdout.split("\n")[0].strip()
        if answer not in ("sat", "unsat", "s SATISFIABLE", "s UNSATISFIABLE"):
            sys.exit(f"the solver gave no answer for {new_net} and {routed_net}: {result.stdout[:200]} {result.stderr[:200]}")
        if answer in ("unsat", "s UNSATISFIABLE"):
            self.proved += 1
            return True
        self.refuted += 1
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views, the standard cells first")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="edits for the layout database")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3", help="a SAT solver that reads DIMACS as: SOLVER -dimacs FILE")
    parser.add_argument("--cone-limit", type=int, default=40000, help="gates in a proof, beyond which a net is copied")
    args = parser.parse_args()

    cells = {}
    for index, path in enumerate(args.liberty):
        read_liberty(path, cells, index == 0)
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        cell["compiled"] = {pin: compile_function(text, inputs) for pin, text in cell["functions"].items()}

    routed = Design(args.routed, cells, args.hold)
    new = Design(args.new, cells, args.hold)
    generator = random.Random(args.seed)
    seed_values = {}

    def seeds(key):
        if key not in seed_values:
            seed_values[key] = pattern(generator)
        return seed_values[key]

    routed_values, routed_tainted = routed.simulate(seeds)
    new_values, new_tainted = new.simulate(seeds)

    # endpoints: data inputs of registers, macros and pads, matched by instance name
    changed = []
    compared = 0
    routed_set = set(routed_values.values())
    for name, (master, pins) in sorted(new.instances.items()):
        if new.combinational(name):
            continue
        cell = cells[master]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) != "input" or pin.split("[")[0] in cell["clocks"]:
                continue
            if name not in routed.instances:
                if new_values[net] not in routed_set:
                    sys.exit(f"endpoint {name}/{pin} has no instance in the routed netlist, and its value no net")
                continue
            routed_net = routed.instances[name][1].get(pin)
            if routed_net is None:
                sys.exit(f"routed {name} has no pin {pin}")
            compared += 1
            if routed_values.get(routed_net) != new_values[net]:
                changed.append((name, pin, net))

    # nets of the routed netlist by value: no held or constant one, none from a clock cell, no buffer where a
    # gate drives the same value, and the one with fewest loads among equals
    candidates = {}
    for net, value in routed_values.items():
        if net in routed_tainted or value in (0, MASK) or net not in routed.driver:
            continue
        name, pin = routed.driver[net]
        master = routed.instances[name][0]
        if name.startswith("clkbuf") or net.startswith("clknet"):
            continue
        rank = (master.startswith(("sg13g2_buf", "sg13g2_dlygate")), len(routed.loads[net]), net)
        candidates.setdefault(value, []).append((rank, net))
    for value in candidates:
        candidates[value].sort()

    new_cells = []
    new_nets = []
    resolved = {}
    sys.setrecursionlimit(100000)
    prover = Prover(routed, new, args.solver, args.cone_limit)

    def resolve(net):
        if net in resolved:
            return resolved[net]
        # An equal value on the random patterns only names candidates. Each is proved equal before it is used.
        value = new_values[net]
        if net not in new_tainted:
            for rank, candidate in candidates.get(value, [])[:3]:
                if prover.prove(net, candidate):
                    resolved[net] = candidate
                    return candidate
        if net not in new.driver:
            sys.exit(f"new net {net} has no driver and no equal in the routed netlist")
        name, pin = new.driver[net]
        if not new.combinational(name):
            sys.exit(f"new net {net} comes from {name}, which the routed netlist lacks")
        master, pins = new.instances[name]
        created = f"{args.prefix}net_{len(new_nets)}"
        new_nets.append(created)
        resolved[net] = created
        cell_name = f"{args.prefix}cell_{len(new_cells)}"
        connections = {pin: created}
        new_cells.append((cell_name, master, connections))
        for input_pin, input_net in sorted(pins.items()):
            if new.direction(master, input_pin) == "input":
                connections[input_pin] = resolve(input_net)
        return created

    # A changed endpoint is reconnected upstream of the buffers that drive it alone, so that the buffered route
    # of release 1.1 carries the new value, and behind a mux whose select is held, as the scan muxes ahead of
    # the stub pads are, so that the mux stays.
    def single_load(net):
        live = [load for load in routed.loads[net] if not routed.instances[load[0]][0].startswith("sg13g2_antenna")]
        return len(live) == 1

    reconnects = []
    created = {}
    swaps = []
    for name, pin, net in changed:
        point = (name, pin)
        while True:
            routed_net = routed.instances[point[0]][1][point[1]]
            if routed_net not in routed.driver or not single_load(routed_net):
                break
            driver, output_pin = routed.driver[routed_net]
            master, pins = routed.instances[driver]
            function = cells[master]["functions"].get(output_pin, "").strip()
            if routed.combinational(driver) and function == "A" and "A" in pins:
                point = (driver, "A")
            elif master.startswith("sg13g2_mux2") and pins.get("S") in routed_tainted \
                    and routed_values.get(pins.get("S")) == 0:
                point = (driver, "A0")
            else:
                break
        # An endpoint whose new value is the complement of its old one, from a gate that has a complementary twin
        # and drives it alone, keeps its route: the gate is swapped for its twin in the same place.
        routed_net = routed.instances[point[0]][1][point[1]]
        if routed_net in routed.driver and single_load(routed_net) and net not in new_tainted \
                and routed_values.get(routed_net) == (~new_values[net] & MASK):
            driver, output_pin = routed.driver[routed_net]
            master, pins = routed.instances[driver]
            if master in TWINS and output_pin == TWINS[master][1] and prover.prove(net, routed_net, complement=True):
                twin, _, twin_output = TWINS[master]
                cell_name = f"{args.prefix}cell_{len(new_cells)}"
                connections = {input_pin: input_net for input_pin, input_net in pins.items() if input_pin != output_pin}
                connections[twin_output] = routed_net
                new_cells.append((cell_name, twin, connections))
                swaps.append((cell_name, driver, routed_net))
                continue
        first = len(new_cells)
        reconnects.append((point, resolve(net), (name, pin)))
        created[(name, pin)] = [cell[0] for cell in new_cells[first:]]

    # sweep: gates whose outputs drive nothing once the endpoints are reconnected
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    used = defaultdict(int)
    for cell_name, master, connections in new_cells:
        for pin, net in connections.items():
            if new.direction(master, pin) == "input":
                used[net] += 1
    for (name, pin), target, _ in reconnects:
        loads[routed.instances[name][1][pin]].discard((name, pin))
    # Each endpoint's sweep runs in turn, so that the cells it frees can be named as the places of its new ones.
    removed = []
    removed_nets = []
    freed = {}
    for (point_name, point_pin), _, endpoint in reconnects:
        first = len(removed)
        work = [routed.instances[point_name][1][point_pin]]
        while work:
            net = work.pop()
            if net in removed_nets or net not in routed.driver or used[net] or net in routed.ports:
                continue
            live = [load for load in loads.get(net, ())
                    if not routed.instances[load[0]][0].startswith("sg13g2_antenna")]
            if live:
                continue
            name, pin = routed.driver[net]
            if not routed.combinational(name):
                continue
            master, pins = routed.instances[name]
            removed.append(name)
            removed.extend(sorted(load[0] for load in loads.get(net, ())))
            removed_nets.append(net)
            for input_pin, input_net in pins.items():
                if routed.direction(master, input_pin) == "input":
                    loads[input_net].discard((name, input_pin))
                    work.append(input_net)
        freed[endpoint] = [name for name in removed[first:]
                           if not routed.instances[name][0].startswith("sg13g2_antenna")]

    with open(args.tcl, "w") as output:
        for net in new_nets:
            output.write(f"eco_net {net}\n")
        for cell_name, master, connections in new_cells:
            output.write(f"eco_cell {cell_name} {master}\n")
        for cell_name, driver, net in swaps:
            output.write(f"eco_swap {cell_name} {{{driver}}}\n")
        for cell_name, master, connections in new_cells:
            for pin, net in sorted(connections.items()):
                output.write(f"eco_connect {cell_name} {pin} {{{net}}}\n")
        for (name, pin), target, endpoint in reconnects:
            output.write(f"eco_connect {{{name}}} {pin} {{{target}}}\n")
        for name in removed:
            output.write(f"eco_remove_cell {{{name}}}\n")
        for net in removed_nets:
            output.write(f"eco_remove_net {{{net}}}\n")

    masters = defaultdict(int)
    for cell_name, master, connections in new_cells:
        masters[master] += 1
    with open(args.summary, "w") as output:
        output.write(f"endpoints compared {compared}\n")
        output.write(f"endpoints changed {len(changed)}\n")
        output.write(f"cells added {len(new_cells)}\n")
        output.write(f"cells removed {len(removed) + len(swaps)}\n")
        output.write(f"nets added {len(new_nets)}\n")
        output.write(f"nets removed {len(removed_nets)}\n")
        output.write(f"nets proved equal {prover.proved}, refuted {prover.refuted}\n")
        output.write(f"gates swapped for their complement {len(swaps)}\n")
        for master, count in sorted(masters.items()):
            output.write(f"added {master} {count}\n")
        for (name, pin), target, endpoint in reconnects:
            output.write(f"endpoint {endpoint[0]}/{endpoint[1]} reconnected at {name}/{pin} to {target}\n")
        for name in removed:
            output.write(f"removed {name} {routed.instances[name][0]}\n")
        for cell_name, driver, net in swaps:
            output.write(f"removed {driver} {routed.instances[driver][0]}, swapped for {cell_name}\n")
    print(open(args.summary).read().split("added sg13g2")[0].strip())


if __name__ == "__main__":
    main()
