"""Hold a fault list to its expected redundant faults, with every other fault detected."""

import argparse
import csv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--redundant", required=True)
    args = parser.parse_args()
    expected = set()
    for line in open(args.redundant):
        if line.strip():
            instance, pin, stuck = line.split()
            expected.add((instance, pin, stuck))
    found = set()
    failures = []
    rows = list(csv.DictReader(open(args.faults), delimiter="\t"))
    if not rows:
        failures.append("no faults in %s" % args.faults)
    for row in rows:
        key = (row["instance"], row["pin"], row["stuck"])
        if row["class"] == "RE":
            found.add(key)
            if key not in expected:
                failures.append("%s/%s stuck-at-%s is classed redundant" % key)
        elif key in expected:
            failures.append("%s/%s stuck-at-%s is %s, not redundant" % (key + (row["class"],)))
        elif row["class"] not in ("DT", "DI"):
            failures.append("%s/%s stuck-at-%s is %s, not detected" % (key + (row["class"],)))
    for key in sorted(expected - found - set((r["instance"], r["pin"], r["stuck"]) for r in rows)):
        failures.append("%s/%s stuck-at-%s is missing from the list" % key)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        raise SystemExit(1)
    print("PASS %d faults: %d redundant as expected, every other one detected" % (len(rows), len(found)))


if __name__ == "__main__":
    main()
