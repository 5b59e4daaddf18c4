#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="flip one expected scan-out bit of a STIL pattern file")
parser.add_argument("--pattern", type=int, required=True, help="the capture pattern whose unload is spoiled")
parser.add_argument("--skip", type=int, default=0, help="expected bits to pass over before the flipped one")
parser.add_argument("stil")
parser.add_argument("output")
parser.add_argument("named", help="file that receives the pattern, chain and position flipped")
args = parser.parse_args()

text = open(args.stil).read()
chains = []
for body in re.findall(r"ScanChain\s+\"([^\"]+)\"\s*\{(.*?)\}", text, re.S):
    scan_out = re.search(r"ScanOut\s+\"([^\"]+)\"", body[1]).group(1)
    length = int(re.search(r"ScanLength\s+(\d+)", body[1]).group(1))
    chains.append((body[0], scan_out, length))

# the unload of pattern N comes with the load of the next call
label = re.search(rf"\"pattern {args.pattern}\"\s*:", text)
if not label:
    sys.exit(f"no pattern {args.pattern}")
loads = re.compile(r"Call\s+\"load_unload\"\s*\{")
own = loads.search(text, label.end())
call = own and loads.search(text, own.end())
if not call:
    sys.exit(f"no load_unload after pattern {args.pattern}")
close = text.index("}", call.end())
skip = args.skip
for name, scan_out, length in chains:
    match = re.compile(rf"\"{re.escape(scan_out)}\"\s*=\s*([LHX]+)").search(text, call.end(), close)
    if not match:
        continue
    for offset, character in enumerate(match.group(1)[:length]):
        if character not in "LH":
            continue
        if skip:
            skip -= 1
            continue
        at = match.start(1) + offset
        text = text[:at] + ("H" if character == "L" else "L") + text[at + 1:]
        open(args.output, "w").write(text)
        position = length - 1 - offset
        open(args.named, "w").write(f"pattern {args.pattern} unload: {name} position {position} \n")
        print(f"pattern {args.pattern}: {scan_out} character {offset}, {name} position {position}, "
              f"{character} flipped")
        sys.exit(0)
sys.exit(f"no expected bit in the unload of pattern {args.pattern}")
