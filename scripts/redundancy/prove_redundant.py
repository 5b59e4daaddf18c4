#!/usr/bin/env python3
"""Prove stuck-at faults of the fault list redundant in the capture model, with a SAT miter each."""

import argparse
import concurrent.futures
import json
import os
import random
import re
import subprocess
import sys
import time

COMBINATIONAL_GATES = {"$_NOT_", "$_BUF_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
                       "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
FLOP_OUTPUTS = {"sg13g2_sdfrbp_1": ("Q", "Q_N")}
CLOCK_GATES = {"sg13g2_slgcp_1"}
MACRO_PREFIX = "RM_IHPSG13_"
FAULT_COLUMNS = ["id", "class", "unit", "instance", "pin", "stuck", "cell", "rep", "pattern"]
SUMMARY_COLUMNS = ["id", "instance", "pin", "stuck", "cell", "result", "seconds", "cone_cells", "fanin_cells",
                   "observed", "free_inputs", "note"]


class CheckError(Exception):
    pass


def run_yosys(script, log, timeout):
    with open(log, "w") as stream:
        process = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", script], stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=timeout)
    return process.returncode


# netlist and cell models through yosys

def load_design(args, work):
    script = os.path.join(work, "netlist.ys")
    netlist_json = os.path.join(work, "netlist.json")
    models_json = os.path.join(work, "models.json")
    with open(script, "w") as out:
        out.write(f"read_liberty -ignore_miss_func {args.liberty}\n")
        out.write(f"write_json {models_json}\n")
        out.write("design -reset\n")
        for liberty in [args.liberty] + args.blackbox_liberty:
            out.write(f"read_liberty -lib {liberty}\n")
        out.write(f"read_verilog {args.netlist}\n")
        out.write(f"hierarchy -check -top {args.top}\n" if args.top else "hierarchy -check -auto-top\n")
        out.write("flatten\n")
        # fill cells have no pins and only slow the reading down
        out.write("delete t:sg13g2_fill_* t:sg13g2_Filler*\n")
        out.write(f"write_json {netlist_json}\n")
    log = os.path.join(work, "netlist.log")
    if run_yosys(script, log, 1800) != 0:
        raise CheckError(f"yosys could not read the netlist, see {log}")
    with open(models_json) as stream:
        models = json.load(stream)["modules"]
    with open(netlist_json) as stream:
        design = json.load(stream)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {tops}")
    return models, design["modules"], tops[0]


def cell_kind(cell_type, ports, models):
    outputs = [pin for pin, direction in ports.items() if direction != "input"]
    if cell_type in FLOP_OUTPUTS:
        return "flop"
    if cell_type in CLOCK_GATES:
        return "clock_gate"
    if cell_type.startswith(MACRO_PREFIX):
        return "macro"
    if cell_type.startswith("sg13g2_IOPad"):
        if set(ports) == {"pad", "p2c"}:
            return "pad_in"
        if set(ports) == {"pad", "c2p"}:
            return "pad_out"
        if not ports:
            return "inert"
        raise CheckError(f"no model for pad cell {cell_type} with pins {sorted(ports)}")
    if not outputs:
        return "inert"
    model = models.get(cell_type)
    if model is None:
        raise CheckError(f"no logic model for cell {cell_type}")
    gates = {gate["type"] for gate in model.get("cells", {}).values()}
    if not gates <= COMBINATIONAL_GATES:
        raise CheckError(f"cell {cell_type} is not combinational ({sorted(gates - COMBINATIONAL_GATES)}) "
                         "and has no cut model")
    return "logic"


class Circuit:
    def __init__(self, top, library, models):
        self.cells = {}
        self.drivers = {}
        self.readers = {}
        self.names = {}
        kinds = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.add_driver(bit, ("port", label))
                elif port["direction"] == "output":
                    self.readers.setdefault(bit, []).append(("port", label))
                else:
                    raise CheckError(f"port {name} is {port['direction']}, the capture model has no such port")
        for name, net in top["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    known = self.names.get(bit)
                    if known is None or (known[0], len(known[1])) > (net["hide_name"], len(label)):
                        self.names[bit] = (net["hide_name"], label)
        for name, cell in top["cells"].items():
            library_cell = library.get(cell["type"])
            if library_cell is None:
                raise CheckError(f"cell {name} is of type {cell['type']}, which no library defines")
            for pin, net in library_cell.get("netnames", {}).items():
                if net.get("offset", 0) or net.get("upto", 0):
                    raise CheckError(f"pin {pin} of {cell['type']} does not count down to 0")
            directions = {pin: port["direction"] for pin, port in library_cell["ports"].items()}
            if cell["type"] not in kinds:
                kinds[cell["type"]] = cell_kind(cell["type"], directions, models)
            pins = {}
            for pin, port in library_cell["ports"].items():
                bits = cell["connections"].get(pin, [None] * len(port["bits"]))
                if len(bits) != len(port["bits"]):
                    raise CheckError(f"pin {name}/{pin} has {len(bits)} bits, its cell {len(port['bits'])}")
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[pin_name] = (directions[pin], bit)
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "input":
                        self.readers.setdefault(bit, []).append((name, pin_name))
                    else:
                        self.add_driver(bit, (name, pin_name))
            self.cells[name] = {"type": cell["type"], "kind": kinds[cell["type"]], "pins": pins}

    def add_driver(self, bit, driver):
        if bit in self.drivers:
            raise CheckError(f"net {bit} has two drivers: {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def net_name(self, bit):
        return self.names.get(bit, (1, f"net {bit}"))[1]

    def pins_of(self, name, direction):
        return [(pin, bit) for pin, (pin_direction, bit) in self.cells[name]["pins"].items()
                if (pin_direction == "input") == (direction == "input")]


# the miter of one fault

class Miter:
    def __init__(self, circuit, fault, whole=False):
        self.circuit = circuit
        self.fault = fault
        self.whole = whole
        self.const = f"1'b{fault['stuck']}"
        self.ports = {}
        self.labels = {}

    def free(self, key, label):
        if key not in self.ports:
            self.ports[key] = f"i{len(self.ports)}"
            self.labels[self.ports[key]] = label
        return self.ports[key]

    def build(self):
        circuit = self.circuit
        instance, pin = self.fault["instance"], self.fault["pin"]
        cell = circuit.cells.get(instance)
        if cell is None:
            raise CheckError(f"instance {instance} is not in the netlist")
        if pin not in cell["pins"]:
            raise CheckError(f"instance {instance} ({cell['type']}) has no pin {pin}")
        if cell["type"] != self.fault["cell"]:
            raise CheckError(f"instance {instance} is a {cell['type']}, the fault list says {self.fault['cell']}")
        direction, site_net = cell["pins"][pin]
        output_fault = direction != "input"
        self.tied_net = site_net if output_fault else None
        self.tied_pin = None if output_fault else (instance, pin)

        # fan-out cone
        self.cone = []
        self.affected = set()
        self.observed = {}
        queue = []

        entered = set()

        def enter(name):
            if name in entered:
                return
            entered.add(name)
            self.cone.append(name)
            for _, bit in circuit.pins_of(name, "output"):
                if isinstance(bit, int) and bit not in self.affected:
                    self.affected.add(bit)
                    queue.append(bit)

        if output_fault:
            if isinstance(site_net, int):
                self.affected.add(site_net)
                queue.append(site_net)
        elif cell["kind"] in ("flop", "macro"):
            good = self.input_net(instance, pin, site_net, "good")
            self.observed.setdefault((good, self.const), []).append(f"{instance}/{pin}")
        elif cell["kind"] != "inert":
            enter(instance)

        # the whole design instead of the cone, to check the cone against it
        if self.whole:
            for name, other in circuit.cells.items():
                if other["kind"] in ("logic", "pad_in", "pad_out", "clock_gate"):
                    enter(name)
            queue.extend(circuit.readers)
        while queue:
            bit = queue.pop()
            for reader, reader_pin in circuit.readers.get(bit, []):
                kind = "port" if reader == "port" else circuit.cells[reader]["kind"]
                if kind in ("port", "flop", "macro") and (reader, reader_pin) != self.tied_pin:
                    label = reader_pin if kind == "port" else f"{reader}/{reader_pin}"
                    self.observed.setdefault((f"n{bit}", self.faulty(bit)), []).append(label)
                elif kind in ("logic", "pad_in", "pad_out", "clock_gate"):
                    enter(reader)

        # fan-in of the cone and of the observed points
        self.logic = []
        self.sources = {}
        stack = [int(good[1:]) for good, _ in self.observed if good.startswith("n")]
        for name in self.cone:
            stack.extend(bit for _, bit in circuit.pins_of(name, "input"))
        seen = set()
        in_logic = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = circuit.drivers.get(bit)
            if driver is None:
                self.sources[bit] = self.free(bit, f"undriven net {circuit.net_name(bit)}")
                continue
            name, driver_pin = driver
            kind = "port" if name == "port" else circuit.cells[name]["kind"]
            if kind == "port":
                self.sources[bit] = self.free(bit, driver_pin)
            elif kind == "macro":
                self.sources[bit] = self.free(bit, f"{name}/{driver_pin}")
            elif kind == "flop":
                state = self.free(("state", name), f"{name}/Q")
                inverted = driver_pin == FLOP_OUTPUTS[circuit.cells[name]["type"]][1]
                self.sources[bit] = ("~" if inverted else "") + state
            elif name not in in_logic:
                in_logic.add(name)
                self.logic.append(name)
                stack.extend(bit for _, bit in circuit.pins_of(name, "input"))
        self.fanin_cells = len(in_logic - entered)
        self.check_loops(in_logic | entered)

    def faulty(self, bit):
        if bit == self.tied_net:
            return self.const
        return f"f{bit}" if bit in self.affected else f"n{bit}"

    def input_net(self, name, pin, bit, copy):
        if copy == "faulty" and (name, pin) == self.tied_pin:
            return self.const
        if bit is None or bit in ("x", "z"):
            return self.free(("pin", name, pin), f"{name}/{pin} (unconnected)")
        if bit in ("0", "1"):
            return f"1'b{bit}"
        return self.faulty(bit) if copy == "faulty" else f"n{bit}"

    def check_loops(self, members):
        circuit = self.circuit
        state = {}
        for start in members:
            if start in state:
                continue
            state[start] = 1
            stack = [(start, iter(circuit.pins_of(start, "input")))]
            while stack:
                name, pins = stack[-1]
                step = next(pins, None)
                if step is None:
                    state[name] = 2
                    stack.pop()
                    continue
                driver = circuit.drivers.get(step[1]) if isinstance(step[1], int) else None
                if driver is None or driver[0] not in members:
                    continue
                if state.get(driver[0]) == 1:
                    raise CheckError(f"combinational loop through {driver[0]}")
                if driver[0] not in state:
                    state[driver[0]] = 1
                    stack.append((driver[0], iter(circuit.pins_of(driver[0], "input"))))

    def cell_text(self, name, copy, index):
        cell = self.circuit.cells[name]
        wires = {}
        for pin, (direction, bit) in cell["pins"].items():
            if direction == "input":
                wires[pin] = self.input_net(name, pin, bit, copy)
            elif isinstance(bit, int):
                wires[pin] = f"f{bit}" if copy == "faulty" else f"n{bit}"
        kind = cell["kind"]
        if kind == "logic":
            pins = ", ".join(f".{pin}({wire})" for pin, wire in sorted(wires.items()))
            return f"  {cell['type']} {copy}_{index} ({pins});"
        if kind == "pad_in" and "p2c" in wires:
            return f"  assign {wires['p2c']} = {wires['pad']};"
        if kind == "pad_out" and "pad" in wires:
            return f"  assign {wires['pad']} = {wires['c2p']};"
        if kind == "clock_gate" and "GCLK" in wires:
            return f"  assign {wires['GCLK']} = {wires['CLK']} & ({wires['GATE']} | {wires['SCE']});"
        return None

    def write(self, path):
        body = []
        for copy, names in (("good", self.logic), ("faulty", self.cone)):
            for name in names:
                line = self.cell_text(name, copy, len(body))
                if line:
                    body.append(line)
        for bit, source in self.sources.items():
            body.append(f"  assign n{bit} = {source};")
        self.comparisons = list(self.observed.items())
        for index, ((good, faulty), _) in enumerate(self.comparisons):
            body.append(f"  assign observed[{index}] = {good} ^ {faulty};")
        wires = sorted(set(re.findall(r"\b([nf]\d+)\b", "\n".join(body))), key=lambda wire: (wire[0], int(wire[1:])))
        ports = list(self.ports.values())
        lines = [f"module miter ({', '.join(ports + ['diff'])});"]
        lines += [f"  input {port};" for port in ports]
        lines.append("  output diff;")
        lines += [f"  wire {wire};" for wire in wires]
        lines.append(f"  wire [{max(len(self.comparisons), 1) - 1}:0] observed;")
        lines += body
        if not self.comparisons:
            lines.append("  assign observed = 1'b0;")
        lines.append("  assign diff = |observed;")
        lines.append("endmodule")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")


# proof of one fault

def prove(fault, circuit, args, work):
    start = time.time()
    folder = os.path.join(work, "faults", fault["id"])
    os.makedirs(folder, exist_ok=True)
    row = {key: fault[key] for key in ("id", "instance", "pin", "stuck", "cell")}
    row.update(cone_cells=0, fanin_cells=0, observed=0, free_inputs=0, note="")
    try:
        miter = Miter(circuit, fault, args.whole)
        miter.build()
        miter.write(os.path.join(folder, "miter.v"))
        row.update(cone_cells=len(miter.cone), fanin_cells=miter.fanin_cells, observed=len(miter.comparisons),
                   free_inputs=len(miter.ports))
        if not miter.comparisons:
            row.update(result="PROVED", note="no observed point in the fan-out cone")
        else:
            row.update(solve(miter, args, folder))
    except CheckError as error:
        row.update(result="ERROR", note=str(error))
    except subprocess.TimeoutExpired as error:
        row.update(result="TIMEOUT", note=f"{error.cmd[0]} over {error.timeout} s")
    except Exception as error:
        row.update(result="ERROR", note=f"{type(error).__name__}: {error}")
    row["seconds"] = f"{time.time() - start:.1f}"
    return row


def solve(miter, args, folder):
    miter_file = os.path.join(folder, "miter.v")
    read = (f"read_liberty -ignore_miss_func {args.liberty}\nread_verilog {miter_file}\n"
            "hierarchy -check -top miter\nflatten\ncheck -assert\n")

    # and-inverter graph for abc
    aiger = os.path.join(folder, "miter.aig")
    script = os.path.join(folder, "aiger.ys")
    with open(script, "w") as out:
        out.write(read + f"techmap\naigmap\nopt_clean\nwrite_aiger {aiger}\n")
    log = os.path.join(folder, "aiger.log")
    status = run_yosys(script, log, args.timeout)
    if status != 0:
        return {"result": "ERROR", "note": f"yosys exit {status}, see {log}"}

    # input ports aliased to wires draw undriven-bit warnings from the AIGER writer, so the header is checked
    with open(aiger, "rb") as stream:
        header = stream.readline().split()
    if header[:1] != [b"aig"] or [int(field) for field in header[2:5]] != [len(miter.ports), 0, 1]:
        return {"result": "ERROR", "note": f"{aiger} has header {b' '.join(header).decode()}, "
                                           f"expected {len(miter.ports)} inputs, no latch and one output"}
    abc_result = run_abc(aiger, args, folder)

    # the sat pass is slow on two copies of the whole design, which abc merges by structural hashing
    if miter.whole and abc_result == "UNSAT":
        return {"result": "PROVED", "note": "abc iprove UNSAT on the whole design"}

    script = os.path.join(folder, "prove.ys")
    with open(script, "w") as out:
        out.write(read + f"sat -prove diff 0 -show-inputs -show observed -timeout {args.timeout}\n")
    log = os.path.join(folder, "prove.log")
    status = run_yosys(script, log, args.timeout + 120)
    with open(log + ".full") as stream:
        text = stream.read()
    if status != 0:
        return {"result": "ERROR", "note": f"yosys exit {status}, see {log}"}
    if "SAT proof finished - no model found: SUCCESS!" in text:
        yosys_result = "UNSAT"
    elif "SAT proof finished - model found: FAIL!" in text:
        yosys_result = "SAT"
    elif "Interrupted SAT solver: TIMEOUT!" in text:
        return {"result": "TIMEOUT", "note": f"yosys sat over {args.timeout} s, abc iprove {abc_result}"}
    else:
        return {"result": "ERROR", "note": f"no sat verdict in {log}"}

    if yosys_result == "UNSAT" and abc_result == "UNSAT":
        return {"result": "PROVED", "note": "yosys sat and abc iprove UNSAT"}
    if yosys_result == "SAT":
        note = write_witness(miter, text, args, folder)
        if abc_result != "SAT":
            note += f", abc iprove {abc_result}"
        return {"result": "SAT", "note": note}
    return {"result": "ERROR", "note": f"yosys sat UNSAT but abc iprove {abc_result}"}


def run_abc(aiger, args, folder):
    log = os.path.join(folder, "abc.log")
    with open(log, "w") as stream:
        process = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; iprove"], stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=args.timeout + 60)
    with open(log) as stream:
        text = stream.read()
    if process.returncode != 0:
        return f"exit {process.returncode}"
    if "UNSATISFIABLE" in text:
        return "UNSAT"
    if "SATISFIABLE" in text:
        return "SAT"
    if "UNDECIDED" in text:
        return "UNDECIDED"
    return "no verdict"


def write_witness(miter, text, args, folder):
    values = {}
    for match in re.finditer(r"^\s+\\(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, re.M):
        values[match.group(1)] = match.group(4)
    missing = [port for port in miter.labels if port not in values]
    if missing or "observed" not in values:
        raise CheckError(f"sat printed no value for {missing or ['observed']}")
    bits = values["observed"][::-1]
    differ = [label for index, (_, names) in enumerate(miter.comparisons) if bits[index] == "1" for label in names]

    # replay the input in the evaluator, which shares no code with the solver
    script = os.path.join(folder, "replay.ys")
    with open(script, "w") as out:
        out.write(f"read_liberty -ignore_miss_func {args.liberty}\n")
        out.write(f"read_verilog {os.path.join(folder, 'miter.v')}\n")
        out.write("hierarchy -check -top miter\nflatten\n")
        sets = " ".join(f"-set {port} {values[port]}" for port in miter.labels)
        out.write(f"eval {sets} -show diff\n")
    log = os.path.join(folder, "replay.log")
    run_yosys(script, log, args.timeout)
    with open(log + ".full") as stream:
        replay = re.search(r"Eval result: \\diff = 1'(\w)", stream.read())
    replayed = replay is not None and replay.group(1) == "1"

    with open(os.path.join(folder, "witness.txt"), "w") as out:
        out.write(f"fault {miter.fault['instance']}/{miter.fault['pin']} stuck-at-{miter.fault['stuck']}\n")
        out.write("free inputs:\n")
        for port, label in sorted(miter.labels.items(), key=lambda item: item[1]):
            out.write(f"  {label} = {values[port][-1]}\n")
        out.write("observed points that differ:\n")
        for label in differ:
            out.write(f"  {label}\n")
    if not replayed or not differ:
        raise CheckError("the distinguishing input does not replay in eval")
    return f"distinguishing input in {os.path.join(folder, 'witness.txt')}, first at {differ[0]}"


# fault list and sample

def read_faults(path):
    faults = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != FAULT_COLUMNS:
            raise CheckError(f"{path}: header {header} is not {FAULT_COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FAULT_COLUMNS) or fields[5] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            faults.append(dict(zip(FAULT_COLUMNS, fields)))
    return faults


def sample(faults, args):
    chosen = [fault for fault in faults if fault["class"] == args.fault_class]
    if args.ids:
        wanted = set(args.ids.split(","))
        chosen = [fault for fault in faults if fault["id"] in wanted]
        if len(chosen) != len(wanted):
            raise CheckError(f"fault ids not in the list: {sorted(wanted - {fault['id'] for fault in chosen})}")
    if not chosen:
        raise CheckError(f"no {args.fault_class} fault in {args.faults}")
    if 0 < args.count < len(chosen):
        chosen = random.Random(args.seed).sample(chosen, args.count)
    return sorted(chosen, key=lambda fault: int(fault["id"]) if fault["id"].isdigit() else fault["id"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--blackbox-liberty", action="append", default=[])
    parser.add_argument("--fault-class", default="RE")
    parser.add_argument("--ids")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--whole", action="store_true", help="compare the whole design, not only the cone")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    try:
        faults = sample(read_faults(args.faults), args)
        models, modules, top_name = load_design(args, args.work)
        circuit = Circuit(modules[top_name], modules, models)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        return 1
    print(f"{top_name}: {len(circuit.cells)} cells, {len(faults)} {args.fault_class} faults to prove "
          f"({time.time() - start:.0f} s to read)")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda fault: prove(fault, circuit, args, args.work), faults))

    with open(args.summary, "w") as out:
        out.write("\t".join(SUMMARY_COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(str(row[key]) for key in SUMMARY_COLUMNS) + "\n")
    for row in rows:
        print(f"{row['result']:8} {row['id']:>7} {row['instance']}/{row['pin']} s-a-{row['stuck']} "
              f"{row['seconds']} s  {row['note']}")
    failed = [row for row in rows if row["result"] != "PROVED"]
    print(f"{len(rows) - len(failed)} of {len(rows)} faults proved redundant in {time.time() - start:.0f} s, "
          f"summary in {args.summary}")
    if failed:
        print(f"FAIL {len(failed)} faults not proved: " + ", ".join(f"{row['id']} {row['result']}" for row in failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
