#!/usr/bin/env python3
import argparse
import json
import re
import sys


def name_mismatch(index, words):
    """one MISMATCH line of the testbench in the names of the pattern file"""
    steps = index["steps"]
    if words[0] == "V":
        step, slot, pin, expected, simulated = int(words[1]), int(words[2]), int(words[3]), words[4], words[5]
        kind, label, owner, procedure, vector, shift = steps[step]
        output = index["outputs"][pin]
        if shift >= 0:
            for chain in index["chains"]:
                if chain["scan_out"] == output:
                    position = len(chain["cells"]) - 1 - shift
                    cell = chain["cells"][position] if position >= 0 else "beyond the chain"
                    return owner, (f"{owner} unload: {chain['name']} position {position} ({cell}) at {output}, "
                                   f"shift {shift}: expected {expected}, simulated {simulated}")
        return label, (f"{label} {procedure} vector {vector}: output {output} expected {expected}, "
                       f"simulated {simulated}")
    if words[0] == "U":
        step, flop, expected, simulated = int(words[1]), int(words[2]), words[3], words[4]
        owner = steps[step][2]
        for chain in index["chains"]:
            if flop < len(chain["cells"]):
                return owner, (f"{owner} unload: {chain['name']} position {flop} ({chain['cells'][flop]}) at Q: "
                               f"expected {expected}, simulated {simulated}")
            flop -= len(chain["cells"])
    raise ValueError(f"unreadable mismatch {' '.join(words)}")


def main():
    parser = argparse.ArgumentParser(description="pattern check result of one simulator run")
    parser.add_argument("--index", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--name", required=True)
    parser.add_argument("--seconds", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    index = json.load(open(args.index))
    lines = []
    failing = []
    done = None
    errors = []
    for line in open(args.log, errors="replace"):
        if line.startswith("MISMATCH "):
            try:
                pattern, text = name_mismatch(index, line.split()[1:])
            except (ValueError, IndexError) as error:
                errors.append(str(error))
                continue
            lines.append(f"MISMATCH {text}")
            if pattern not in failing:
                failing.append(pattern)
        elif line.startswith("PATCHECK DONE"):
            done = line
        elif re.match(r"^(ERROR|FATAL|Error|error)\b", line):
            errors.append(line.strip())

    scope = f"chain test and patterns 1 to {index['last_pattern']}" if index["mode"] == "serial" \
        else f"patterns 1 to {index['last_pattern']}"
    result = []
    if done is None or args.status != 0 or errors:
        result.append(f"FAIL {args.name}: the simulator run ended with status {args.status} and "
                      f"{'a' if done else 'no'} closing line")
        result.extend(f"  {error}" for error in errors[:10])
    else:
        numbers = dict(re.findall(r"(\w+) (\d+)", done.split("DONE", 1)[1]))
        mismatches = int(numbers["mismatches"])
        counts = (f"{scope}, {numbers['vectors']} vectors, {numbers['compared']} bits compared, "
                  f"{mismatches} {'mismatch' if mismatches == 1 else 'mismatches'}, {args.seconds:.0f} s")
        if mismatches == 0 and not lines:
            result.append(f"PASS {args.name}: {counts}")
        else:
            result.append(f"FAIL {args.name}: {counts}; failing: {', '.join(failing[:20])}"
                          f"{' and more' if len(failing) > 20 else ''}")
    result.extend(lines)
    with open(args.out, "w") as out:
        out.write("\n".join(result) + "\n")
    print("\n".join(result[:30]))
    return 0 if result[0].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
