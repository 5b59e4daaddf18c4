#!/usr/bin/env python3
"""Copy of a SPEF file without the parasitics of the named nets, so that those nets can be estimated again."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line, as the database has them")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    dropped_names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    names = {}
    dropped = 0
    kept = 0
    skipping = False
    section = None
    with open(args.spef) as spef, open(args.output, "w") as output:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"{args.spef}: unreadable line: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                skipping = name in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if section != "nets":
        sys.exit(f"{args.spef}: no net parasitics")
    print(f"spef: {kept} nets kept, {dropped} left to estimation")


if __name__ == "__main__":
    main()
