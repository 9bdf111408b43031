#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_manifest.py
# Writes the hand-off's sign-off record and manifest
# ---------------------------------------------------------------------------
import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import tempfile

CORNERS = ("SS", "TT", "FF")
MODES   = ("func", "shift")

# figures of each level's record, in this order, with their units
FIGURES = [
    ("die_width_um",             "die width",                  "um"),
    ("die_height_um",            "die height",                 "um"),
    ("utilisation_pct",          "utilization",                "%"),
    ("placed_cells",             "placed cells",               ""),
    ("registers",                "registers",                  ""),
    ("setup_slack_ns",           "worst setup slack",          "ns"),
    ("hold_slack_ns",            "worst hold slack",           "ns"),
    ("clock_latency_ns",         "clock latency",              "ns"),
    ("clock_skew_ns",            "clock skew",                 "ns"),
    ("port_skew_ns",             "port register skew",         "ns"),
    ("clock_slew_ps",            "clock slew",                 "ps"),
    ("ir_drop_pct",              "static drop",                "%"),
    ("ir_drop_mv",               "static drop",                "mV"),
    ("power_mw",                 "power, workload",            "mW"),
    ("drc_violations",           "DRC violations",             ""),
    ("router_violations",        "router violations",          ""),
    ("bench_page_cycles",        "bench page cycles",          ""),
    ("bench_lane_bits",          "bench lane bits",            ""),
    ("bench_refault_cycles",     "bench refault cycles",       ""),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def handed_files(level, top, flow, revision, signoff_dir):
    """Files of one level in the hand-off, each with its source."""
    layout = f"{flow}/{level}/rev_{revision}"
    files = {
        f"{level}/{top}.gds": f"{layout}/final.gds",
        f"{level}/{top}.v":   f"{layout}/final.v",
        f"{level}/{top}.lef": f"{layout}/views/{top}.lef",
        f"{level}/{top}.sdc": f"constraints/{top}.sdc",
    }
    for corner in CORNERS:
        files[f"{level}/{top}_{corner}.lib"] = f"{layout}/views/{top}_{corner}.lib"
        files[f"{level}/{top}_{corner}.spef"] = f"{signoff_dir}/parasitics/{corner}.spef"
        for mode in MODES:
            files[f"{level}/{top}_{mode}_{corner}.sdc"] = f"{signoff_dir}/timing/{mode}/{corner}/effective.sdc"
    return files


def excerpt(top, revision, signoff_dir, log):
    """The short excerpt of a whole run, as the run records keep it."""
    with tempfile.TemporaryDirectory() as work:
        out = pathlib.Path(work) / "excerpt.txt"
        title = f"{top}, revision {revision.upper()}, sign-off run in {signoff_dir}"
        run = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("signoff_excerpt.py")),
                              title, str(log), str(signoff_dir), str(out)], capture_output=True, text=True)
        if run.returncode != 0:
            raise SystemExit(f"handoff: no excerpt of {log}: {(run.stdout + run.stderr).strip()}")
        return out.read_text().splitlines()


def record_of(top, revision, records, lines):
    """The committed run record whose verdict and worst paths are this run's."""
    def judged(text):
        return [line.strip() for line in text if line.startswith("SIGNOFF ") or re.match(r"\s+(SS|TT|FF) (setup|hold)", line)]
    wanted = judged(lines)
    candidates = sorted(records.glob(f"{top}_{revision}_run*.txt"),
                        key=lambda path: int(re.search(r"run(\d+)", path.stem).group(1)))
    for path in reversed(candidates):
        if judged(path.read_text().splitlines()) == wanted:
            return f"{path} holds this run (same verdict and worst paths)"
    latest = candidates[-1] if candidates else None
    return f"no record in {records} holds this run" + (f"; the latest is {latest}" if latest else "")


def number(value):
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.6g}"
    return f"{value:,.0f}" if isinstance(value, (int, float)) else str(value)


def main():
    parser = argparse.ArgumentParser(description="Sign-off record and manifest of one revision's hand-off")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True, help="hand-off folder of the revision")
    parser.add_argument("--level", action="append", required=True, help="LEVEL=TOP, once for each level")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--records", default="runs/signoff")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    records = pathlib.Path(options.records)
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    faults = []

    # ======================================================================
    # Handed-off files and their sums
    # ======================================================================
    levels = [entry.split("=", 1) for entry in options.level]
    sources = {}
    for level, top in levels:
        signoff_dir = f"{options.signoff}/{top}-{options.revision}"
        sources.update(handed_files(level, top, options.flow, options.revision, signoff_dir))
    for name in sources:
        if not (out / name).is_file():
            faults.append(f"missing {out / name} (from {sources[name]})")
    if faults:
        raise SystemExit("\n".join(f"handoff: {fault}" for fault in faults))
    sums = {name: sha256(out / name) for name in sources}
    handed_by_source = {source: name for name, source in sources.items()}

    # ======================================================================
    # Each level's sign-off run
    # ======================================================================
    summary = []
    sections = []
    for level, top in levels:
        signoff_dir = pathlib.Path(options.signoff) / f"{top}-{options.revision}"
        log = pathlib.Path(options.signoff) / f"{top}-{options.revision}.log"
        report_path = signoff_dir / "report.json"
        for path in (report_path, log):
            if not path.is_file():
                faults.append(f"{top}: no sign-off {path}")
        if not report_path.is_file() or not log.is_file():
            continue
        report = json.loads(report_path.read_text())
        verdict_lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
        if not verdict_lines or verdict_lines[-1].split()[1] != report["verdict"]:
            faults.append(f"{top}: the verdict of {log} is not the one of {report_path}")
            continue

        # the run must have read the files handed off
        checked = 0
        for source, digest in sorted(report["inputs"].items()):
            name = handed_by_source.get(source)
            if name is None:
                continue
            checked += 1
            if sums[name] != digest:
                faults.append(f"{top}: {name} differs from the {source} that sign-off read; run sign-off again")

        checks = report["checks"]
        passed = sum(1 for check in checks.values() if check["status"] == "pass")
        not_applicable = sum(1 for check in checks.values() if check["status"] == "n/a")
        others = sorted(f"{name} ({check['status']})" for name, check in checks.items()
                        if check["status"] not in ("pass", "n/a"))
        summary.append((level, top, report["verdict"], f"{passed} of {len(checks)}, {not_applicable} n/a",
                        ", ".join(others) or "none"))

        lines = excerpt(top, options.revision, signoff_dir, log)
        figures = report["figures"]
        section = [f"{top} ({level}), verdict {report['verdict']}", "-" * 60, "",
                   f"Sign-off run: {signoff_dir} (signoff {report['version']}), log {log}.",
                   f"The run read {checked} of the handed-off files, each with the SHA-256 that it has here.",
                   f"Run record: {record_of(top, options.revision, records, lines)}.", "", "Figures:"]
        for key, label, unit in FIGURES:
            if key in figures:
                section.append(f"  {label:28s} {number(figures[key]):>12s} {unit}".rstrip())
        for mode in MODES:
            for corner in CORNERS:
                setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
                hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
                if setup is not None and hold is not None:
                    section.append(f"  {'slack ' + mode + ' ' + corner:28s} setup {setup:8.4f} ns, hold {hold:8.4f} ns")
        section += ["", "Open and failed items:"]
        items = [f"  {name}/{item['name']} ({item['status']}): {item.get('text', '')[:200]}"
                 for name, check in checks.items() if check["status"] not in ("pass", "n/a")
                 for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
        section += items or ["  none"]
        section += ["", "Excerpt:"] + ["  " + line if line else "" for line in lines] + [""]
        sections.append(section)

    if faults:
        raise SystemExit("\n".join(f"handoff: {fault}" for fault in faults))

    # ======================================================================
    # Sign-off record
    # ======================================================================
    title = f"Lympstone-WBE hand-off, revision {options.revision.upper()}: sign-off record"
    text = [title, "=" * len(title), "",
            f"Generated by scripts/handoff_manifest.py on {stamp} from the sign-off runs in {options.signoff}",
            f"and the run records in {records}. Regenerate it with make handoff REV={options.revision}; do not edit it.",
            "", "Verdict of each level:", ""]
    text.append(f"  {'level':8s} {'top':12s} {'verdict':8s} {'checks passed':20s} open or failed")
    for level, top, verdict, passed, others in summary:
        text.append(f"  {level:8s} {top:12s} {verdict:8s} {passed:20s} {others}")
    text += ["", "Only SIGNOFF PASS is signed off; an OPEN level has each open item on the",
             "project's pending list with its figure and cause.", ""]
    for section in sections:
        text += section
    (out / "SIGNOFF.txt").write_text("\n".join(text) + "\n")

    # ======================================================================
    # Manifest
    # ======================================================================
    names = sorted(str(path.relative_to(out)) for path in out.rglob("*")
                   if path.is_file() and path.name != "MANIFEST.txt")
    sums["SIGNOFF.txt"] = sha256(out / "SIGNOFF.txt")
    for name in names:
        if name not in sums:
            sums[name] = sha256(out / name)
    width = max(len(name) for name in names)
    manifest = [f"# Lympstone-WBE hand-off, revision {options.revision.upper()}: every file, its size and SHA-256",
                f"# Generated by scripts/handoff_manifest.py on {stamp} from {out}; do not edit.",
                "# Check in this folder: awk '!/^#/ {print $3 \"  \" $1}' MANIFEST.txt | sha256sum -c",
                f"# {'path':{width - 2}s} {'bytes':>12s}  sha256"]
    for name in names:
        manifest.append(f"{name:{width}s} {(out / name).stat().st_size:12d}  {sums[name]}")
    (out / "MANIFEST.txt").write_text("\n".join(manifest) + "\n")
    print(f"handoff: {len(names)} files in {out / 'MANIFEST.txt'}, sign-off record in {out / 'SIGNOFF.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
