#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
import time

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="summary of a pattern check run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--parts", nargs="+", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--faults")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--started", type=float, required=True, help="start of the run, in seconds since 1970")
    parser.add_argument("--settings", default="", help="the run's make settings, for the record")
    args = parser.parse_args()

    lines = [f"pattern check of {args.stil} on {args.netlist}"]
    for label, path in (("pattern file", args.stil), ("netlist", args.netlist), ("fault list", args.faults)):
        if path:
            if os.path.exists(path):
                lines.append(f"{label} sha256 {sha256(path)}")
            else:
                lines.append(f"FAIL {label} {path} is missing")
    lines.append("cell models: " + ", ".join(os.path.basename(model) for model in args.models))
    if args.settings:
        lines.append(f"settings: {args.settings}")
    lines.append("")

    failed = any(line.startswith("FAIL") for line in lines)
    details = []
    for part in args.parts:
        result = os.path.join(args.run, part, "result.txt")
        if os.path.exists(result):
            text = open(result).read().splitlines()
            if not text:
                text = [f"FAIL {part}: empty result"]
            lines.append(text[0])
            details.extend(line for line in text[1:] if line.startswith(("MISMATCH", "MISSED", "  ")))
            failed = failed or not text[0].startswith("PASS")
            continue
        failed = True
        reasons = []
        for log in ("prepare.log", "sample.log", "inject.log"):
            path = os.path.join(args.run, part, log)
            if os.path.exists(path):
                reasons.extend(line.strip() for line in open(path) if line.startswith("FAIL"))
        lines.append(f"FAIL {part}: did not finish" + (f" ({reasons[0][5:]})" if reasons else ""))
        details.extend(f"  {reason}" for reason in reasons[1:10])

    elapsed = time.time() - args.started
    lines.append("")
    lines.extend(details[:200])
    if len(details) > 200:
        lines.append(f"  and {len(details) - 200} more lines in the results of each part")
    lines.append(f"time: {elapsed:.0f} s")
    lines.append(f"{'FAIL' if failed else 'PASS'} pattern check")
    with open(os.path.join(args.run, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("MISMATCH", "MISSED", "detected", "  "))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
