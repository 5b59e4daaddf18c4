#!/usr/bin/env python3
"""Power of the three workloads, and the idle and partial-load shares of full-load standard-cell power."""

import argparse
import os
import re
import sys
import textwrap

WORKLOADS = ("full_load", "partial_load", "idle")
COLUMNS = ("workload", "window_ns", "crossings", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
           "macro_mw", "pad_mw", "all_mw", "full_load_mw", "of_full_load_pct", "limit_pct",
           "standard_pins_annotated_pct", "pins_annotated_pct", "registers", "registers_clocked",
           "clock_edges_per_crossing", "clock_pins_slew_limited")
KINDS = ("flop", "clock_gate", "tree_buffer", "repair_buffer", "other_logic")
KIND_NAMES = {"flop": "flip-flops", "clock_gate": "clock gates", "tree_buffer": "clock tree buffers",
              "repair_buffer": "repair and hold buffers", "other_logic": "other logic"}
CORNER_NAMES = {"typ": "typical", "slow": "slow", "fast": "fast"}

# breakdown.tsv holds each kind to 0.0001 mW
KIND_SUM_TOLERANCE_MW = 0.001


def read_result(folder):
    path = os.path.join(folder, "result.tsv")
    result = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise ValueError(f"{path}:{number}: not a key and a value")
                result[fields[0]] = fields[1]
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    needed = ("workload", "window_ns", "crossings", "internal_w", "switching_w", "leakage_w", "total_w",
              "macro_w", "pad_w", "standard_pins", "standard_pins_unannotated", "pins", "pins_unannotated",
              "registers", "registers_clocked", "clock_edges_per_crossing", "clock_pins_mismatched",
              "clock_pins_slew_limited")
    missing = [key for key in needed if key not in result]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for key in needed[1:]:
        try:
            result[key] = float(result[key])
        except ValueError:
            raise ValueError(f"{path}: {key} is not a number: '{result[key]}'")
    if result["total_w"] <= 0.0 or result["window_ns"] <= 0.0 or result["standard_pins"] <= 0:
        raise ValueError(f"{path}: no power, window or pins")
    if result["macro_w"] < 0.0 or result["pad_w"] < 0.0:
        raise ValueError(f"{path}: negative macro or pad power")
    return result


def read_breakdown(folder, total_mw):
    path = os.path.join(folder, "breakdown.tsv")
    kinds = {}
    try:
        with open(path) as source:
            if source.readline().rstrip("\n") != "kind\tmw":
                raise ValueError(f"{path}: the first line is not 'kind<tab>mw'")
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2 or fields[0] not in KINDS:
                    raise ValueError(f"{path}:{number}: not one of the kinds {', '.join(KINDS)} and a figure")
                if fields[0] in kinds:
                    raise ValueError(f"{path}:{number}: {fields[0]} is given twice")
                try:
                    kinds[fields[0]] = float(fields[1])
                except ValueError:
                    raise ValueError(f"{path}:{number}: {fields[1]} is not a number")
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    missing = [kind for kind in KINDS if kind not in kinds]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    # A breakdown of another run would not add up to this run's standard-cell power.
    if abs(sum(kinds.values()) - total_mw) > KIND_SUM_TOLERANCE_MW:
        raise ValueError(f"{path}: the kinds sum to {sum(kinds.values()):.4f} mW, the standard cells of "
                         f"result.tsv to {total_mw:.4f} mW")
    return kinds


def corner_text(name):
    match = re.fullmatch(r"(typ|slow|fast)_(\d+)p(\d+)V_(m?)(\d+)C", name)
    if not match:
        raise ValueError(f"corner {name} is not of the form typ_1p20V_25C")
    kind, volts, fraction, minus, degrees = match.groups()
    return f"{CORNER_NAMES[kind]} corner ({volts}.{fraction} V, {'-' if minus else ''}{degrees} C)"


# a figure stays on one line with its unit
def paragraph(text):
    text = re.sub(r"(\d) (V|C|mW|ns)\b", "\\1\0\\2", text)
    return textwrap.fill(text, width=115, break_on_hyphens=False).replace("\0", " ") + "\n"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, args, rows, ratios, kinds):
    title = "Workload power"
    text = [title, "=" * len(title), "",
            ".. generated by scripts/power/table.py (make power-doc), not to be edited by hand", "",
            paragraph(f"The tables give the power of Watton-SF in the three workloads of the testbench, as "
                      f"measured by run {args.run} of commit {args.commit}. The power was analysed on the "
                      f"{args.layout} at the {corner_text(args.corner)}, with the simulated activity of a window of "
                      f"each workload. This file is generated by ``scripts/power/table.py`` from the run's "
                      f"results."),
            "Power by workload", "-----------------", "",
            paragraph("The SRAM macros' power comes from their Liberty model alone, so the macro column and the "
                      "total that includes it are estimates.")]
    header = ("Workload", "Window (ns)", "Standard cells (mW)", "SRAM macros (mW, estimate)", "Pads (mW)",
              "All (mW, estimate)")
    text += [simple_table(header, [(row["workload"], row["window_ns"], row["total_mw"], row["macro_mw"],
                                    row["pad_mw"], row["all_mw"]) for row in rows]), ""]

    text += ["Ratios", "------", "",
             paragraph(f"The specification limits idle power to {args.idle_max:g}% and partial-load power to "
                       f"{args.partial_max:g}% of full-load standard-cell power.")]
    header = ("Workload", "Standard cells (mW)", "Full load (mW)", "Ratio", "Limit", "Result")
    text += [simple_table(header, [(ratio["workload"], ratio["workload_mw"], ratio["full_load_mw"],
                                    f"{ratio['share']}%", f"{ratio['limit']:g}%",
                                    "met" if ratio["met"] else "missed") for ratio in ratios]), ""]

    if kinds:
        text += ["Standard cells by kind", "----------------------", "",
                 paragraph("Each standard cell is counted under one kind. Clock tree buffers include the clock "
                           "muxes, and repair and hold buffers are those that placement, timing repair and the "
                           "hold ECO added outside the clock network.")]
        header = ("Kind",) + tuple(f"{workload} (mW)" for workload in WORKLOADS)
        table = [(KIND_NAMES[kind],) + tuple(f"{kinds[workload][kind]:.3f}" for workload in WORKLOADS)
                 for kind in KINDS]
        table.append(("total",) + tuple(f"{sum(kinds[workload].values()):.3f}" for workload in WORKLOADS))
        text += [simple_table(header, table), ""]

    with open(path + ".new", "w") as output:
        output.write("\n".join(text))
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="one folder with result.tsv and clocks.tsv per workload")
    parser.add_argument("--idle-max", type=float, required=True, help="idle limit, percent of full load")
    parser.add_argument("--partial-max", type=float, required=True, help="partial-load limit, percent of full load")
    parser.add_argument("--limits", choices=("fail", "report"), default="fail",
                        help="whether a ratio over its limit fails the run or is only reported")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="least share of standard-cell pins with simulated activity, percent")
    parser.add_argument("--clocks", help="register clocks by unit and workload, written here")
    parser.add_argument("--breakdown", help="standard-cell power by kind and workload, written here when "
                        "every workload has breakdown.tsv")
    parser.add_argument("-o", "--output", help="power table, tab-separated")
    parser.add_argument("--rst", help="hand-off table in reStructuredText, written here")
    parser.add_argument("--run", help="name of the run, for --rst")
    parser.add_argument("--commit", help="commit of the run, for --rst")
    parser.add_argument("--corner", help="corner of the libraries as in their names (typ_1p20V_25C), for --rst")
    parser.add_argument("--layout", help="what the power was analysed on, for --rst")
    args = parser.parse_args()
    if not args.output and not args.rst:
        parser.error("nothing to write: give -o or --rst")
    if args.rst:
        if not args.run or not args.layout or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit or ""):
            parser.error("--rst needs --run, --layout and the commit's hash as --commit")
        try:
            corner_text(args.corner or "")
        except ValueError as error:
            parser.error(str(error))

    failures = []
    results = {}
    for folder in args.folders:
        try:
            result = read_result(folder)
        except ValueError as error:
            failures.append(f"input: {error}")
            continue
        if result["workload"] in results:
            failures.append(f"input: {result['workload']} is given twice")
        results[result["workload"]] = dict(result, folder=folder)
    for workload in WORKLOADS:
        if workload not in results:
            failures.append(f"input: no result for {workload}")

    # by kind, from every workload or from none
    kinds = {}
    with_breakdown = [workload for workload in results
                      if os.path.exists(os.path.join(results[workload]["folder"], "breakdown.tsv"))]
    if with_breakdown and len(with_breakdown) < len(results):
        without = [workload for workload in results if workload not in with_breakdown]
        failures.append(f"input: breakdown.tsv of {', '.join(with_breakdown)} but not of {', '.join(without)}")
    elif with_breakdown:
        for workload in with_breakdown:
            try:
                kinds[workload] = read_breakdown(results[workload]["folder"], 1e3 * results[workload]["total_w"])
            except ValueError as error:
                failures.append(f"input: {error}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    full = results["full_load"]["total_w"]
    limits = {"full_load": None, "partial_load": args.partial_max, "idle": args.idle_max}
    rows = []
    ratios = []
    limit_failures = []
    for workload in WORKLOADS:
        result = results[workload]
        share = 100.0 * result["total_w"] / full
        annotated = 100.0 * (1.0 - result["standard_pins_unannotated"] / result["standard_pins"])
        all_annotated = 100.0 * (1.0 - result["pins_unannotated"] / result["pins"])
        limit = limits[workload]
        row = dict(workload=workload, window_ns=f"{result['window_ns']:.0f}",
                   crossings=f"{result['crossings']:.0f}", internal_mw=f"{1e3 * result['internal_w']:.3f}",
                   switching_mw=f"{1e3 * result['switching_w']:.3f}", leakage_mw=f"{1e3 * result['leakage_w']:.4f}",
                   total_mw=f"{1e3 * result['total_w']:.3f}", macro_mw=f"{1e3 * result['macro_w']:.3f}",
                   pad_mw=f"{1e3 * result['pad_w']:.3f}",
                   all_mw=f"{1e3 * (result['total_w'] + result['macro_w'] + result['pad_w']):.3f}",
                   full_load_mw=f"{1e3 * full:.3f}", of_full_load_pct=f"{share:.1f}",
                   limit_pct="-" if limit is None else f"{limit:g}",
                   standard_pins_annotated_pct=f"{annotated:.2f}", pins_annotated_pct=f"{all_annotated:.2f}",
                   registers=f"{result['registers']:.0f}", registers_clocked=f"{result['registers_clocked']:.0f}",
                   clock_edges_per_crossing=f"{result['clock_edges_per_crossing']:.1f}",
                   clock_pins_slew_limited=f"{result['clock_pins_slew_limited']:.0f}")
        rows.append(row)
        if limit is not None:
            ratios.append(dict(workload=workload, workload_mw=row["total_mw"], full_load_mw=row["full_load_mw"],
                               share=row["of_full_load_pct"], limit=limit, met=share <= limit))
            if share > limit:
                limit_failures.append(f"{workload}: {share:.1f}% of full-load power, over the limit of {limit:g}%")
        if annotated < args.min_annotated:
            failures.append(f"{workload}: {annotated:.2f}% of standard-cell pins have simulated activity, "
                            f"under {args.min_annotated:g}%")
        if result["clock_pins_mismatched"] > 0:
            failures.append(f"{workload}: {result['clock_pins_mismatched']:.0f} register clock pins differ from their "
                            "simulated activity")

    if args.output:
        with open(args.output, "w") as output:
            output.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                output.write("\t".join(row[column] for column in COLUMNS) + "\n")

    if args.breakdown:
        if kinds:
            with open(args.breakdown, "w") as output:
                output.write("kind\t" + "\t".join(f"{workload}_mw" for workload in WORKLOADS)
                             + "\tpartial_of_full_pct\tidle_of_full_pct\n")
                for kind in KINDS + ("total",):
                    figures = [kinds[workload][kind] if kind != "total" else sum(kinds[workload].values())
                               for workload in WORKLOADS]
                    shares = [f"{100.0 * figure / figures[0]:.1f}" if figures[0] > 0.0 else "-"
                              for figure in figures[1:]]
                    output.write(f"{kind}\t" + "\t".join(f"{figure:.4f}" for figure in figures)
                                 + "\t" + "\t".join(shares) + "\n")
        elif os.path.exists(args.breakdown):
            os.remove(args.breakdown)

    if args.clocks:
        with open(args.clocks, "w") as output:
            output.write("workload\tunit\tregisters\tclocked\tedges_per_crossing\n")
            for workload in WORKLOADS:
                with open(os.path.join(results[workload]["folder"], "clocks.tsv")) as source:
                    next(source)
                    for line in source:
                        output.write(f"{workload}\t{line}")

    if args.rst and not failures:
        write_rst(args.rst, args, rows, ratios, kinds)

    width = max(len(column) for column in COLUMNS)
    for column in COLUMNS:
        print(f"{column:<{width}}  " + "  ".join(f"{row[column]:>12}" for row in rows))
    if kinds:
        for kind in KINDS:
            print(f"{kind:<{width}}  " + "  ".join(f"{kinds[workload][kind]:>12.3f}" for workload in WORKLOADS))
    if args.limits == "fail":
        failures = limit_failures + failures
    else:
        for failure in limit_failures:
            print(f"MISS {failure}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    if args.limits == "report" and limit_failures:
        return
    print(f"PASS idle at {rows[2]['of_full_load_pct']}% (limit {args.idle_max:g}%) and partial load at "
          f"{rows[1]['of_full_load_pct']}% (limit {args.partial_max:g}%) of full-load standard-cell power")


if __name__ == "__main__":
    main()
