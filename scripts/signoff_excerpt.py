#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signoff_excerpt.py
# Short excerpt of one sign-off run for runs/signoff
# ---------------------------------------------------------------------------
"""Write the verdict, the checks, the failing items, the figures and the worst
path of each mode, corner and side of one whole sign-off run.

Usage: signoff_excerpt.py TITLE LOG OUTDIR EXCERPT
"""

import pathlib
import re
import sys

STATES = ("PASS", "FAIL", "ERROR", "OPEN", "N/A")


def worst_path(report):
    """Slack, start and end of the path with the least slack in an OpenSTA report."""
    worst = None
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            slack = float(line.split()[0])
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
    if worst is None:
        raise SystemExit(f"{report}: no path with a slack")
    return worst


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    title, log_path, out_dir, excerpt = sys.argv[1:]
    log = pathlib.Path(log_path).read_text().splitlines()
    out = pathlib.Path(out_dir)

    checks = sorted((line for line in log if line.split(" ", 1)[0] in STATES),
                    key=lambda line: (STATES.index(line.split()[0]) if line.split()[0] != "N/A" else -1, line))
    failing = [line for line in log if re.match(r"\s+(fail|error|open)\b", line)]
    figures = [line for line in log if line.startswith("figures:")]
    verdict = [line for line in log if line.startswith("SIGNOFF ")]
    if not checks or not verdict:
        raise SystemExit(f"{log_path}: no checks or no verdict")

    lines = [title, "", f"Written by scripts/signoff_excerpt.py from {log_path} and its timing reports.", "",
             "Verdict and checks:"]
    lines += ["  " + line for line in checks]
    lines += ["", "Failing and open items:"]
    lines += ["  " + line.strip()[:300] for line in failing] or ["  (none)"]
    lines += [""]
    for line in figures:
        words = line.split()
        for first in range(0, len(words), 5):
            lines.append("  " + " ".join(words[first:first + 5]))
    lines += [""] + verdict

    timing = out / "timing"
    for mode in sorted(path.name for path in timing.iterdir() if path.is_dir()):
        lines += ["", f"Worst paths, mode {mode}:"]
        for corner in ("SS", "TT", "FF"):
            for side in ("setup", "hold"):
                report = timing / mode / corner / f"{side}.rpt"
                if not report.exists():
                    raise SystemExit(f"missing report {report}")
                slack, start, end = worst_path(report)
                lines.append(f"  {corner} {side:5s} {slack:8.4f} ns  {start} -> {end}")
    pathlib.Path(excerpt).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
