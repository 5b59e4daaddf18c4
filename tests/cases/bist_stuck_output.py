#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instance", required=True, help="instance name of the macro, as in the netlist")
parser.add_argument("--pin", default="A_DOUT")
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--value", required=True, help="constant that the bit is stuck at")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"\n\s*\w+\s+\\?" + re.escape(args.instance) + r"\s+\(.*?\);", re.S)
found = instance.search(text)
if not found:
    print(f"no instance {args.instance} in {args.netlist}")
    sys.exit(1)

statement = found.group(0)
connection = re.search(r"\." + re.escape(args.pin) + r"\s*\(\s*\{(.*?)\}\s*\)", statement, re.S)
if not connection:
    print(f"{args.instance} has no bus on {args.pin}")
    sys.exit(1)

# the bus is written most significant bit first, and escaped names end at white space
bits = re.findall(r"\\\S+\s|[^\s,{}]+", connection.group(1))
if not 0 <= args.bit < len(bits):
    print(f"{args.pin} of {args.instance} has {len(bits)} bits, no bit {args.bit}")
    sys.exit(1)
position = len(bits) - 1 - args.bit
net = bits[position].strip()
bits[position] = "stuck_output"
statement = (statement[:connection.start()] + f".{args.pin}({{{', '.join(bits)}}})" + statement[connection.end():])

# the macro's pin is left open, and the net it drove is tied
statement = statement.replace("\n", "\n wire stuck_output;\n", 1)
end = text.rindex("endmodule")
text = text[:found.start()] + statement + text[found.end():end] + f" assign {net} = {args.value};\n" + text[end:]
open(args.output, "w").write(text)
print(f"{args.instance}: {args.pin}[{args.bit}] open, net {net} tied to {args.value}")
