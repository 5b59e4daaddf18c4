"""STIL pattern file, fault list and coverage report from a pattern generator run."""

import argparse
import collections
import json
import time

CLASSES = ["DT", "DI", "TI", "UU", "AU", "RE", "AB", "ND"]


def flush_bit(position):
    return "0011"[position % 4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--meta", required=True)
    parser.add_argument("--run", required=True, help="prefix of the .patterns and .classes files")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True, help="log of the generator run, for its figures")
    args = parser.parse_args()
    meta = json.load(open(args.meta))
    protocol = meta["protocol"]
    clock = protocol["clock"]
    inputs, outputs = meta["inputs"], meta["outputs"]
    primary = meta["primary"]
    chains = meta["chains"]
    shifts = max(chain["length"] for chain in chains)
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]
    pi_group = [name for name in inputs if name != clock]

    patterns = []
    with open(args.run + ".patterns") as source:
        head = source.readline().split()
        if head[0] != "patterns":
            raise SystemExit("stil: %s.patterns has no header" % args.run)
        for line in source:
            kind, pi_values, load, unload, po_values = line.split()
            values = dict(zip(primary, pi_values))
            patterns.append((kind, values, load, unload, po_values))
    if len(patterns) != int(head[1]):
        raise SystemExit("stil: %d of %s patterns read" % (len(patterns), head[1]))
    classes = {}
    for line in open(args.run + ".classes"):
        fault, klass, pattern = line.split()
        classes[int(fault)] = (klass, int(pattern))

    for chain in chains:
        if chain["cells"][0][1] != "falling":
            raise SystemExit("stil: chain %d does not start with a falling-edge flop" % chain["index"])
    starts = []
    first = 0
    for chain in chains:
        starts.append(first)
        first += chain["length"]

    def load_strings(load):
        strings = []
        for chain, start in zip(chains, starts):
            length = chain["length"]
            text = []
            for k in range(shifts):
                position = shifts - 1 - k
                text.append(load[start + position] if position < length else "0")
            strings.append("".join(text))
        return strings

    def unload_strings(unload):
        strings = []
        for chain, start in zip(chains, starts):
            length = chain["length"]
            text = []
            for k in range(shifts):
                position = length - 1 - k
                text.append("LHX"["01X".index(unload[start + position])] if position >= 0 else "X")
            strings.append("".join(text))
        return strings

    shift_values = dict((name, "0") for name in pi_group)
    shift_values.update({name: str(value) for name, value in protocol["constraints"]["shift"].items()})
    setup_values = dict((name, "0") for name in pi_group)
    setup_values.update({name: str(value) for name, value in protocol["constraints"]["capture"].items()})

    out = open(args.stil, "w")
    write = out.write
    write("STIL 1.0;\n\n")
    write('Header {\n  Title "%s stuck-at patterns";\n  Date "%s";\n  Source "scripts/atpg/stil.py";\n}\n\n' % (
        meta["design"], time.strftime("%Y-%m-%d", time.gmtime())))
    write("Signals {\n")
    for name in inputs:
        write('  "%s" In;\n' % name)
    for name in outputs:
        write('  "%s" Out;\n' % name)
    write("}\n\n")

    def group(names):
        return " + ".join('"%s"' % name for name in names)

    write("SignalGroups {\n")
    write("  \"_pi\" = '%s';\n" % group(pi_group))
    write("  \"_po\" = '%s';\n" % group(outputs))
    write("  \"_si\" = '%s' { ScanIn; }\n" % group(scan_in))
    write("  \"_so\" = '%s' { ScanOut; }\n" % group(scan_out))
    write("}\n\n")

    period = protocol["shift_period_ns"]
    write("Timing {\n")
    write('  WaveformTable "_shift_" {\n    Period \'%dns\';\n    Waveforms {\n' % period)
    write("      \"_pi\" { 01 { '%dns' D/U; } }\n" % (period // 2))
    write("      \"%s\" { 0P { '0ns' D; '%dns' D/U; '%dns' D; } }\n" % (clock, period * 2 // 5, period * 9 // 10))
    write("      \"_po\" { LHX { '0ns' X; '%dns' L/H/X; } }\n" % (period * 3 // 10))
    write("    }\n  }\n")
    write('  WaveformTable "_capture_" {\n    Period \'%dns\';\n    Waveforms {\n' % period)
    write("      \"_pi\" { 01 { '0ns' D/U; } }\n")
    write("      \"%s\" { 0P { '0ns' D; '%dns' D/U; '%dns' D; } }\n" % (clock, period * 2 // 5, period * 9 // 10))
    write("      \"_po\" { LHX { '0ns' X; '%dns' L/H/X; } }\n" % (period * 4 // 5))
    write("    }\n  }\n}\n\n")

    write("ScanStructures {\n")
    for chain in chains:
        write('  ScanChain "chain%d" {\n    ScanLength %d;\n    ScanIn "%s";\n    ScanOut "%s";\n'
              '    ScanInversion 0;\n    ScanMasterClock "%s";\n    ScanCells\n' % (
                  chain["index"], chain["length"], chain["scan_in"], chain["scan_out"], clock))
        for name, _ in chain["cells"]:
            write('      "%s"\n' % name)
        write("      ;\n  }\n")
    write("}\n\n")

    write('PatternBurst "_burst_" { PatList { "_pattern_"; } }\n')
    write('PatternExec { PatternBurst "_burst_"; }\n\n')

    xs = "X" * len(outputs)
    write("Procedures {\n")
    write('  "load_unload" {\n    W "_shift_";\n')
    write('    V { "_pi"=%s; "%s"=0; "_po"=%s; }\n' % ("".join(shift_values[name] for name in pi_group), clock, xs))
    write('    Shift { V { "_si"=#; "_so"=#; "%s"=P; } }\n  }\n' % clock)
    write('  "capture" {\n    W "_capture_";\n')
    write('    V { "_pi"=#; "%s"=0; "_po"=#; }\n' % clock)
    write('    V { "%s"=P; "_po"=%s; }\n  }\n' % (clock, xs))
    write('  "capture_reset" {\n    W "_capture_";\n')
    write('    V { "_pi"=#; "%s"=0; "_po"=%s; }\n' % (clock, xs))
    write('    V { %s }\n  }\n' % " ".join('"%s"=1;' % name for name in protocol["resets"]))
    write("}\n\n")
    write('MacroDefs {\n  "test_setup" {\n    W "_shift_";\n')
    write('    V { "_pi"=%s; "%s"=0; "_po"=%s; }\n  }\n}\n\n' % ("".join(setup_values[name] for name in pi_group), clock, xs))

    def call_load_unload(label, load, unload):
        write('  %s Call "load_unload" {\n' % label)
        for name, text in zip(scan_out, unload):
            write('    "%s"=%s;\n' % (name, text))
        for name, text in zip(scan_in, load):
            write('    "%s"=%s;\n' % (name, text))
        write("  }\n")

    write('Pattern "_pattern_" {\n  W "_shift_";\n  "setup": Macro "test_setup";\n')
    flush = "".join(flush_bit(position + number) for number, chain in enumerate(chains)
                    for position in range(chain["length"]))
    previous = ["X" * shifts for _ in chains]
    call_load_unload('"chain_test":', load_strings(flush), previous)
    previous = unload_strings(flush)
    for number, (kind, values, load, unload, po_values) in enumerate(patterns, 1):
        call_load_unload('"pattern %d":' % number, load_strings(load), previous)
        pi_text = "".join(values[name] for name in pi_group)
        if kind == "C":
            po_text = "".join("LHX"["01X".index(value)] for value in po_values)
            write('  Call "capture" { "_pi"=%s; "_po"=%s; }\n' % (pi_text, po_text))
        else:
            write('  Call "capture_reset" { "_pi"=%s; }\n' % pi_text)
        previous = unload_strings(unload)
    call_load_unload('"end":', load_strings("0" * len(flush)), previous)
    write("}\n")
    out.close()

    # fault list
    faults = meta["faults"]
    counts = collections.Counter()
    collapsed = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    with open(args.faults, "w") as table:
        table.write("id\tclass\tunit\tinstance\tpin\tstuck\tcell\trep\tpattern\n")
        for number, (instance, pin, cell, stuck, rep, pre, unit) in enumerate(faults):
            klass, pattern = classes[rep]
            if klass == "DT":
                shown = str(pattern + 1)
            elif klass == "DI":
                shown = "0"
            else:
                shown = "-"
            table.write("%d\t%s\t%s\t%s\t%s\t%d\t%s\t%d\t%s\n" % (number, klass, unit, instance, pin, stuck, cell, rep, shown))
            counts[klass] += 1
            if rep == number:
                collapsed[klass] += 1
                by_unit[unit][klass] += 1

    def coverage(counter):
        total = sum(counter.values())
        detected = counter["DT"] + counter["DI"]
        testable = total - counter["UU"] - counter["TI"] - counter["RE"]
        return total, detected, 100.0 * detected / testable if testable else None, 100.0 * detected / total if total else 0.0

    capture = sum(1 for pattern in patterns if pattern[0] == "C")
    reset = len(patterns) - capture
    cycles = 1 + 2 * (shifts + 1) + len(patterns) * (shifts + 1 + 2)
    with open(args.report, "w") as report:
        total, detected, test_cov, fault_cov = coverage(collapsed)
        report.write("stuck-at coverage of %s\n\n" % meta["design"])
        report.write("faults: %d on the pins of %s, %d after collapsing by equivalence\n" % (
            len(faults), "cells, pads and macros", total))
        report.write("test coverage = (DT + DI) / (all - UU - TI - RE) = %.2f%%\n" % test_cov)
        report.write("fault coverage = (DT + DI) / all = %.2f%%\n" % fault_cov)
        _, _, test_all, fault_all = coverage(counts)
        report.write("uncollapsed: test coverage %.2f%%, fault coverage %.2f%%\n\n" % (test_all, fault_all))
        report.write("patterns: %d capture and %d reset, after the chain test\n" % (capture, reset))
        report.write("test cycles: %d at %d ns, %.1f ms\n\n" % (cycles, period, cycles * period * 1e-6))
        report.write("%-8s %10s %12s\n" % ("class", "collapsed", "uncollapsed"))
        for klass in CLASSES:
            report.write("%-8s %10d %12d\n" % (klass, collapsed[klass], counts[klass]))
        report.write("\n%-20s %8s %8s %8s %6s %6s %6s %6s %6s %6s %8s\n" % (
            "unit", "faults", "DT", "DI", "UU", "TI", "AU", "RE", "AB", "ND", "coverage"))
        for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
            counter = by_unit[unit]
            total, detected, test_cov, _ = coverage(counter)
            shown = "%7.2f%%" % test_cov if test_cov is not None else "%8s" % "-"
            report.write("%-20s %8d %8d %8d %6d %6d %6d %6d %6d %6d %s\n" % (
                unit, total, counter["DT"], counter["DI"], counter["UU"], counter["TI"], counter["AU"],
                counter["RE"], counter["AB"], counter["ND"], shown))
        report.write("\ngenerator log:\n")
        for line in open(args.log):
            report.write("  " + line)


if __name__ == "__main__":
    main()
