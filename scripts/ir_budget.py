#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_budget.py
# Adds the static drops of the top and partitions
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def drops(path):
    """Drop in percent of the supply for each rail, from a sign-off report."""
    report = json.loads(Path(path).read_text())
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[0-9.eE+-]+)", item.get("text", ""))
        if value:
            found[name.split("/", 1)[1]] = float(value.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--partition", action="append", default=[], help="NAME=report.json")
    parser.add_argument("--total", type=float, default=3.0)
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--partition-share", type=float, default=1.0)
    options = parser.parse_args()

    failures = []
    levels = [("top", options.top, options.top_share)]
    levels += [(*entry.split("=", 1), options.partition_share) for entry in options.partition]
    figures = {}
    for name, path, share in levels:
        if not Path(path).is_file():
            failures.append(f"{name}: no report at {path}")
            continue
        found = drops(path)
        figures[name] = found
        for rail in RAILS:
            if rail not in found:
                failures.append(f"{name}: no static drop of {rail} in {path}")
            elif found[rail] > share:
                failures.append(f"{name}: {rail} drops {found[rail]:.3f}%, over its share of {share}%")

    # per rail, the top's drop plus the worst partition's
    print(f"{'rail':6} {'top %':>8} {'worst partition %':>18} {'sum %':>8} {'limit %':>8}")
    for rail in RAILS:
        top = figures.get("top", {}).get(rail)
        partitions = [(figures[name][rail], name) for name, _, _ in levels[1:] if rail in figures.get(name, {})]
        complete = top is not None and len(partitions) == len(levels) - 1
        worst = max(partitions) if partitions else (None, "-")
        total = top + worst[0] if complete else None
        print(f"{rail:6} {top if top is not None else float('nan'):8.3f} "
              f"{worst[0] if worst[0] is not None else float('nan'):12.3f} ({worst[1]:>4}) "
              f"{total if total is not None else float('nan'):8.3f} {options.total:8.1f}")
        if complete and total > options.total:
            failures.append(f"{rail}: {total:.3f}% across the hierarchy, over {options.total}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"IR drop across the hierarchy: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
