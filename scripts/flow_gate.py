#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flow_gate.py
# Holds a finished level to its slack and checks
# ---------------------------------------------------------------------------
"""usage: flow_gate.py SUMMARY LEVEL PENDING

Fails when the finished level's summary lacks a figure, or shows negative
setup or hold slack, unconstrained endpoints, unmatched constraints,
unconnected supplies, unrouted nets or router violations that the pending
list does not name for LEVEL. A figure that a level's flow did not reach
is open only where the pending list names its item.
"""
import fnmatch
import sys

# summary key, the pending item that covers a miss, and the worst allowed value
LIMITS = [
    ("setup_wns",            "slack",       0.0),
    ("hold_wns",             "slack",       0.0),
    ("unconstrained",        "constrained", 0.0),
    ("unmatched",            "sdc",         0.0),
    ("unconnected_supplies", "grid",        0.0),
    ("unrouted_nets",        "routing",     0.0),
    ("router_violations",    "drc",         0.0),
]
LOWER_BOUND = {"setup_wns", "hold_wns"}


def pending_items(path, level):
    items = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]):
            items.append(parts[1])
    return items


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    summary_path, level, pending_path = sys.argv[1:]
    figures = {}
    for line in open(summary_path):
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1]
    listed = pending_items(pending_path, level)
    failed = 0
    for key, item, limit in LIMITS:
        if key not in figures:
            if item in listed:
                print(f"OPEN {level} {key}: not reached in {summary_path} (listed under {level}:{item})")
                continue
            print(f"FAIL {level} {key}: missing from {summary_path}")
            failed += 1
            continue
        try:
            value = float(figures[key])
        except ValueError:
            print(f"FAIL {level} {key}: unreadable value {figures[key]}")
            failed += 1
            continue
        bad = value < limit if key in LOWER_BOUND else value > limit
        if not bad:
            print(f"PASS {level} {key} {value:g}")
        elif item in listed:
            print(f"OPEN {level} {key} {value:g} (listed under {level}:{item})")
        else:
            print(f"FAIL {level} {key} {value:g}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
