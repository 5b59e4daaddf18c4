"""Test coverage of a pattern generator report against its target."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--minimum", type=float, required=True)
    args = parser.parse_args()
    text = open(args.report).read()
    match = re.search(r"^test coverage = .* = ([0-9.]+)%$", text, re.M)
    if not match:
        raise SystemExit("FAIL no test coverage line in %s" % args.report)
    coverage = float(match.group(1))
    if coverage < args.minimum:
        raise SystemExit("FAIL test coverage %.2f%% is under %.2f%%" % (coverage, args.minimum))
    print("PASS test coverage %.2f%% (target %.2f%%)" % (coverage, args.minimum))


if __name__ == "__main__":
    main()
