#!/usr/bin/env python3
import argparse
import re
import sys

# status bit of each macro in bist_done and bist_fail
MACROS = [
    ("u_ring_bank0", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    ("u_ring_bank1", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    ("u_ring_bank2", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    ("u_ring_bank3", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    ("u_derand_bank0", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
    ("u_derand_bank1", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
]
PARENT = "u_core/u_latency_ring"

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of the bist test")
parser.add_argument("--netlist", required=True)
parser.add_argument("--seconds", type=int, help="wall time of the simulation")
parser.add_argument("--output", required=True)
args = parser.parse_args()

problems = []

# the macros in the netlist
placed = {}
for cell, bank in re.findall(r"\n\s*(RM_IHPSG13_\w+)\s+\\?u_core\.u_latency_ring\.(\w+)\.u_sram\s", open(args.netlist).read()):
    placed[bank] = cell
for bank, cell in MACROS:
    if placed.get(bank) != cell:
        problems.append(f"{PARENT}/{bank}/u_sram is not a {cell} in {args.netlist}")
for bank in sorted(set(placed) - {bank for bank, cell in MACROS}):
    problems.append(f"{PARENT}/{bank}/u_sram is a macro the check does not know")

# the bench's verdict and the status read after each run
runs = []
bench = None
test = None
checks_failed = []
test_pins = []
ended = False
for line in open(args.log, errors="replace"):
    line = line.rstrip("\n")
    if match := re.match(r"bist run (\d+): status read at (\S+) ns, busy (\S) done (\S{6}) fail (\S{6})$", line):
        runs.append(match.groups())
    elif match := re.match(r"run (\w+):", line):
        test = match.group(1)
    elif line.startswith("check failed"):
        checks_failed.append(line)
    elif line.startswith("test pins:"):
        test_pins.append(line)
    elif line.startswith("BENCH "):
        bench = line
    elif re.match(r"bist runs: \d+$", line):
        ended = True

if test != "bist":
    problems.append(f"the bench ran test {test}, not bist")
if not runs:
    problems.append("the bench reported no finished BIST run")
if bench is None:
    problems.append("the bench printed no result")
elif bench != "BENCH PASS":
    problems.append("the bench did not pass")
if checks_failed:
    problems.append(f"{len(checks_failed)} lines of failed checks in the log")
if test_pins:
    problems.append(f"scan_en or test_mode was not 0 at {len(test_pins)} changes, the first {test_pins[0][11:]}")
if not ended:
    problems.append("the simulation did not reach its end")


def outcome(busy, done, fail):
    if busy != "0":
        return "busy"
    if done not in "01" or fail not in "01":
        return f"done {done} fail {fail}"
    if fail == "1":
        return "fail"
    return "pass" if done == "1" else "not done"


rows = []
failed = []
for bit, (bank, cell) in enumerate(MACROS):
    results = [outcome(busy, done[5 - bit], fail[5 - bit]) for number, read, busy, done, fail in runs]
    verdict = "PASS" if results and all(result == "pass" for result in results) else "FAIL"
    name = f"{PARENT}/{bank}/u_sram"
    if verdict == "FAIL":
        failed.append(name)
    rows.append([name, cell, str(bit)] + results + [verdict])

header = ["macro", "cell", "bit"] + [f"run {number}" for number, *rest in runs] + ["result"]
widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
lines = [f"BIST on {args.netlist}, bench test bist, status read through the register ring", ""]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in [header] + rows]
lines.append("")
for number, read, busy, done, fail in runs:
    lines.append(f"run {number}: read at {read} ns, busy {busy} done {done} fail {fail}")
lines += [line for line in checks_failed if line.startswith("check failed [bist]")]
lines += [line for line in checks_failed if not line.startswith("check failed [bist]")][:5]
lines.append(f"bench: {bench or 'no result'}")
if args.seconds is not None:
    lines.append(f"simulation: {args.seconds} s")
lines += problems
lines.append(f"failed macros: {' '.join(failed) or 'none'}")
passed = not failed and not problems
lines.append(f"bist-final: {'PASS' if passed else 'FAIL'}")

text = "\n".join(lines) + "\n"
open(args.output, "w").write(text)
print(text, end="")
sys.exit(0 if passed else 1)
