#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 18
SCAN_FLOP = "sg13g2_sdfrbp_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net_name(expression, path, name, pin):
    if len(expression) == 1:
        return unescape(expression[0])
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{unescape(expression[0])}[{expression[2]}]"
    raise NetlistError(f"{path}: {name}.{pin} is connected to {' '.join(expression)}")


def statements(path):
    words = []
    for token in TOKEN.findall(open(path).read()):
        if token.startswith(("//", "/*")):
            continue
        if token == ";":
            yield words
            words = []
        else:
            words.append(token)


def read_netlist(path):
    instances = {}
    modules = 0
    for words in statements(path):
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}: more than one module, the netlist is not flat")
        if words[0] == "assign":
            raise NetlistError(f"{path}: assign statements are not traced")
        if len(words) < 3 or words[0] in ("module", "input", "output", "inout", "wire") or words[2] != "(":
            continue
        master, name = words[0], unescape(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth, close = 0, index + 2
            for close in range(index + 2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                if depth == 0:
                    break
            expression = words[index + 3:close]
            if expression[:1] == ["{"] and expression[-1:] == ["}"]:
                items = " ".join(expression[1:-1]).split(" , ")
                for bit, item in enumerate(reversed(items)):
                    pins[f"{pin}[{bit}]"] = net_name(item.split(), path, name, pin)
            elif expression:
                pins[pin] = net_name(expression, path, name, pin)
            index = close + 1
        instances[name] = (master, pins)
    if not instances:
        raise NetlistError(f"{path}: no cells")
    return instances


def build(instances):
    driver, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            output = pin in OUTPUT_PINS or (master.startswith("sg13g2_IOPadOut") and pin == "pad")
            if output:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


def is_buffer(master):
    return bool(re.match(r"sg13g2_(buf|dlygate)", master))


def is_inverter(master):
    return master.startswith("sg13g2_inv")


def trace_back(instances, driver, net, test_mode):
    inverted = False
    for _ in range(64):
        if net not in driver:
            raise NetlistError(f"clock net {net} has no driver")
        name, _pin = driver[net]
        master, pins = instances[name]
        if master == "sg13g2_IOPadIn":
            return pins["pad"], "fall" if inverted else "rise"
        if is_buffer(master):
            net = pins["A"]
        elif is_inverter(master):
            net, inverted = pins["A"], not inverted
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = pins["CLK"]
        elif master.startswith("sg13g2_mux2"):
            net = pins["A1" if test_mode else "A0"]
        else:
            raise NetlistError(f"clock net {net} passes {name} ({master})")
    raise NetlistError(f"clock net {net} is too deep to trace")


def forward(instances, loads, net, inverted=False, depth=0):
    reached = []
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if depth < 64 and (is_buffer(master) or is_inverter(master)):
            output = pins.get("X", pins.get("Y"))
            if output:
                reached += forward(instances, loads, output, inverted != is_inverter(master), depth + 1)
        else:
            reached.append((name, pin, inverted))
    return reached


def pad_nets(instances):
    found = {}
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_IOPad") and "pad" in pins:
            found[pins["pad"]] = (name, pins)
    return found


def trace(instances):
    driver, loads = build(instances)
    pads = pad_nets(instances)
    flops = {name for name, (master, _) in instances.items() if master == SCAN_FLOP}
    if not flops:
        raise NetlistError(f"no {SCAN_FLOP} in the netlist")

    # spare flops stand outside the chains, held in reset with their clock tied off
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares
    for port in ["test_mode", "scan_en"] + [f"hit_data[{chain}]" for chain in range(CHAINS)] \
            + [f"stub_data[{chain}]" for chain in range(CHAINS)]:
        if port not in pads:
            raise NetlistError(f"no pad on port {port}")
    selects = forward(instances, loads, pads["test_mode"][1]["p2c"])

    chains, problems, seen = [], [], set()
    for chain in range(CHAINS):
        net, inverted, order = pads[f"hit_data[{chain}]"][1]["p2c"], False, []
        while True:
            following = [(name, flipped) for name, pin, flipped in forward(instances, loads, net, inverted)
                         if pin == "SCD" and name in flops and name not in seen]
            if len(following) > 1:
                problems.append(f"chain {chain} forks after {len(order)} flops: {following[0][0]}, {following[1][0]}")
            if len(following) != 1:
                break
            name, inverted = following[0]
            seen.add(name)
            order.append((name, inverted))
            net = instances[name][1].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {name} has an open Q")
                break
        out_net = pads[f"stub_data[{chain}]"][1]["c2p"]
        muxes = [(name, flipped) for name, pin, flipped in forward(instances, loads, net, inverted)
                 if pin == "A1" and instances[name][0].startswith("sg13g2_mux2")]
        tail = None
        for mux, flipped in muxes:
            pins = instances[mux][1]
            reaches = [item for item in forward(instances, loads, pins["X"], flipped)
                       if item[:2] == (pads[f"stub_data[{chain}]"][0], "c2p")]
            if reaches and (mux, "S", False) in selects:
                tail = reaches[0][2]
        if not order:
            problems.append(f"chain {chain}: no scan flop takes hit_data[{chain}]")
        elif tail is None:
            problems.append(f"chain {chain}: {order[-1][0]} does not reach stub_data[{chain}] through a mux "
                            f"selected by test_mode (c2p net {out_net})")
        chains.append({"flops": [name for name, _ in order], "invert": bool(tail)})

    missing = sorted(flops - seen)
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")

    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within one")
    for index, chain in enumerate(chains):
        edges, roots = [], set()
        for name in chain["flops"]:
            root, edge = trace_back(instances, driver, instances[name][1]["CLK"], test_mode=True)
            roots.add(root)
            edges.append(edge)
        if roots - {"clk"}:
            problems.append(f"chain {index}: flops clocked from {', '.join(sorted(roots - {'clk'}))} in test mode")
        if "fall" in edges and "rise" in edges[:len(edges) - edges[::-1].index("fall")]:
            problems.append(f"chain {index}: a falling-edge flop follows a rising-edge one")
        chain["falling_head"] = bool(edges) and edges[0] == "fall"
        if chain["flops"] and re.search(r"\.meta_q(\[\d+\])?\$", chain["flops"][-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {chain['flops'][-1]}")
    for name in sorted(spares):
        pins = instances[name][1]
        if any(loads.get(pins[pin]) for pin in ("Q", "Q_N") if pin in pins):
            problems.append(f"spare flop {name} drives a load")
    print(f"{len(spares)} spare flops left out of the chains")
    return chains, problems


def read_order(path):
    chains = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "flop"]:
            raise NetlistError(f"{path}: no chain order header")
        for line in stream:
            chain, position, flop = line.rstrip("\n").split("\t")[:3]
            if int(position) != len(chains[int(chain)]):
                raise NetlistError(f"{path}: chain {chain} skips to position {position}")
            chains[int(chain)].append(flop.replace("\\", ""))
    return [chains[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", help="chain order written by the stitch step")
    parser.add_argument("--package", required=True, help="SystemVerilog package of chain lengths for the testbench")
    parser.add_argument("--extra", type=int, default=0, help="added to every length (self-test only)")
    args = parser.parse_args()

    chains, problems = trace(read_netlist(args.netlist))
    if args.order:
        for index, (found, expected) in enumerate(zip(chains, read_order(args.order))):
            if found["flops"] != expected:
                place = next((position for position, pair in enumerate(zip(found["flops"], expected))
                              if pair[0] != pair[1]), min(len(found["flops"]), len(expected)))
                problems.append(f"chain {index} leaves the stitched order at position {place}")

    for index, chain in enumerate(chains):
        print(f"chain {index}: {len(chain['flops'])} flops"
              + (", falling-edge head" if chain["falling_head"] else "") + (", inverted" if chain["invert"] else ""))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1

    lengths = ", ".join(str(len(chain["flops"]) + args.extra) for chain in chains)
    invert = "".join("1" if chain["invert"] else "0" for chain in reversed(chains))
    falling = "".join("1" if chain["falling_head"] else "0" for chain in reversed(chains))
    with open(args.package, "w") as stream:
        stream.write("package scan_chains_pkg;\n")
        stream.write(f"  localparam int CHAINS = {CHAINS};\n")
        stream.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"  localparam logic [CHAINS-1:0] INVERT = {CHAINS}'b{invert};\n")
        stream.write(f"  localparam logic [CHAINS-1:0] FALLING_HEAD = {CHAINS}'b{falling};\n")
        stream.write("endpackage\n")
    print(f"{len(chains)} chains traced, {sum(len(chain['flops']) for chain in chains)} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, NetlistError, KeyError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
