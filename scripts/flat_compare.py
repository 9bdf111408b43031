#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_compare.py
# Compares flat boundary slack with the top's view timing
# ---------------------------------------------------------------------------
import argparse
import csv
import sys
from pathlib import Path


def read_table(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[(row["instance"], row["direction"], row["check"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    options = parser.parse_args()
    folder = Path(options.folder)
    failures = []

    print(f"{'mode':6} {'corner':6} {'instance':10} {'side':7} {'check':6} {'flat ps':>9} {'views ps':>9} {'flat-views':>10}  worst flat path")
    for mode in options.modes:
        for corner in options.corners:
            flat_path = folder / f"{mode}_{corner}_flat.tsv"
            views_path = folder / f"{mode}_{corner}_views.tsv"
            if not flat_path.is_file() or not views_path.is_file():
                failures.append(f"{mode} {corner}: no result ({flat_path.name} or {views_path.name} missing)")
                continue
            flat = read_table(flat_path)
            views = read_table(views_path)
            if not flat:
                failures.append(f"{mode} {corner}: no boundary path was timed")
            for key, row in flat.items():
                instance, side, check = key
                other = views.get(key, {}).get("slack_ps", "none")
                if row["slack_ps"] == "none":
                    print(f"{mode:6} {corner:6} {instance:10} {side:7} {check:6} {'none':>9} {other:>9}")
                    continue
                slack = float(row["slack_ps"])
                difference = f"{slack - float(other):10.2f}" if other != "none" else f"{'-':>10}"
                print(f"{mode:6} {corner:6} {instance:10} {side:7} {check:6} {slack:9.2f} {other:>9} {difference}  "
                      f"{row['startpoint']} -> {row['endpoint']}")
                if slack < 0:
                    failures.append(f"{mode} {corner} {check} {slack:.2f} ps {side} {instance}: "
                                    f"{row['startpoint']} -> {row['endpoint']}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flat timing across the hierarchy: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
