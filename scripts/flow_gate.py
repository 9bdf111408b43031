#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flow_gate.py
# Holds a finished level to its slack and checks
# ---------------------------------------------------------------------------
"""usage: flow_gate.py SUMMARY LEVEL PENDING [CONFIG]

Fails when the finished level's summary lacks a figure, or shows negative
setup or hold slack, unconstrained endpoints, unmatched constraints,
unconnected supplies, unrouted nets or router violations that the pending
list does not name for LEVEL. A figure that a level's flow did not reach
is open only where the pending list names its item.

With the level's sign-off configuration as CONFIG, the unconstrained
endpoints are read from the report beside the summary, and two kinds are
not counted: inputs that the configuration lists as unread (reserved bits
of a port), and the data pins of the reset synchronizers' first stages,
whose hold check the constraints remove with a written reason.
"""
import fnmatch
import pathlib
import re
import sys
import tomllib

# first stages of the reset synchronizers, which only the raw reset reaches
RESET_FIRST_STAGES = ["*_reset_sync.meta*/D"]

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


def unread_inputs(config_path):
    config = tomllib.loads(pathlib.Path(config_path).read_text())
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    return names


def counted_unconstrained(summary_path, config_path):
    """Unconstrained endpoints of the report beside the summary, less the
    unread inputs and the reset synchronizers' first stages."""
    report = pathlib.Path(summary_path.replace("_summary.txt", "_unconstrained.rpt"))
    if not report.exists():
        raise SystemExit(f"FAIL no report of unconstrained endpoints: {report}")
    allowed = unread_inputs(config_path)
    endpoints = []
    for line in report.read_text().splitlines():
        if re.search(r"There (are|is) [0-9]+ unconstrained endpoints?", line) or not line.strip():
            continue
        endpoints.append(line.strip().replace("\\", ""))
    counted = [name for name in endpoints
               if name not in allowed and not any(fnmatch.fnmatchcase(name, p) for p in RESET_FIRST_STAGES)]
    for name in counted[:10]:
        print(f"     unconstrained: {name}")
    return len(endpoints), len(counted)


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    summary_path, level, pending_path = sys.argv[1:4]
    figures = {}
    for line in open(summary_path):
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1]
    if len(sys.argv) == 5 and "unconstrained" in figures:
        reported, counted = counted_unconstrained(summary_path, sys.argv[4])
        if reported != int(float(figures["unconstrained"])):
            print(f"FAIL {level} unconstrained: the summary gives {figures['unconstrained']}, its report {reported}")
            return 1
        print(f"NOTE {level} unconstrained: {reported} reported, {reported - counted} of them unread inputs or reset first stages")
        figures["unconstrained"] = str(counted)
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
