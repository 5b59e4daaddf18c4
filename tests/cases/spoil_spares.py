#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cluster", required=True, help="spare cluster to spoil, e.g. b03x03")
parser.add_argument("--without-cluster", required=True, help="copy with the whole cluster taken out")
parser.add_argument("--floating-input", required=True, help="copy with one spare input taken off its tie net")
parser.add_argument("def_file")
args = parser.parse_args()

text = open(args.def_file).read()


def edit_section(text, name, edit):
    match = re.search(rf"^(\s*{name} )(\d+)( ;\n)(.*?^\s*END {name}\b)", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section in {args.def_file}")
    body, removed = edit(match.group(4))
    return (text[:match.start()] + match.group(1) + str(int(match.group(2)) - removed) + match.group(3) + body
            + text[match.end():])


# whole cluster
def drop(prefix):
    def edit(body):
        return re.subn(rf"^\s*- {prefix}\S* [^;]*;\n", "", body, flags=re.M)
    return edit


counts = {}
spoiled = text
for section, prefix in (("COMPONENTS", f"spare_{args.cluster}_"), ("NETS", f"spare_{args.cluster}_low")):
    before = spoiled
    spoiled = edit_section(spoiled, section, drop(prefix))
    counts[section] = before.count(f"- {prefix}") - spoiled.count(f"- {prefix}")
if counts["COMPONENTS"] == 0 or counts["NETS"] == 0:
    sys.exit(f"no cluster {args.cluster} in {args.def_file}")
open(args.without_cluster, "w").write(spoiled)
print(f"{args.without_cluster}: {args.cluster} taken out ({counts['COMPONENTS']} cells, {counts['NETS']} nets)")

# one floating input, the first load on the cluster's first tie net
floated = []


def float_input(body):
    net = re.search(rf"^\s*- spare_{args.cluster}_low0 [^;+]*", body, re.M)
    load = net and re.search(rf"\( (spare_{args.cluster}_(?!tie)\S+) (\S+) \) ?", net.group(0))
    if not load:
        return body, 0
    floated.append(f"{load.group(1)} {load.group(2)}")
    return body[:net.start() + load.start()] + body[net.start() + load.end():], 0


spoiled = edit_section(text, "NETS", float_input)
if not floated:
    sys.exit(f"no load on spare_{args.cluster}_low0 in {args.def_file}")
open(args.floating_input, "w").write(spoiled)
print(f"{args.floating_input}: {floated[0]} taken off spare_{args.cluster}_low0")
