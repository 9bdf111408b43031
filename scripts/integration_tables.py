#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_tables.py
# Writes the generated tables of the integration notes
# ---------------------------------------------------------------------------
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

EDGES = ("west", "north", "east", "south")


class Missing(Exception):
    pass


# ===========================================================================
# Sources
# ===========================================================================
def tcl_values(script, names):
    """Runs a Tcl script in tclsh and returns the named variables."""
    lines = [script] + [f'puts "{name}\\t[set {name}]"' for name in names]
    run = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    if run.returncode != 0:
        raise Missing(f"tclsh: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name in names:
            values[name] = value
    return values


def plan(revision):
    """Outline, partitions and bands of one revision from the floorplan script."""
    settings = pathlib.Path("flow/settings.tcl").read_text()
    row = re.search(r"^set row_height\s+(\S+)", settings, re.M)
    if not row:
        raise Missing("flow/settings.tcl sets no row_height")
    names = ["die_width", "die_y0", "die_y1", "die_a", "strip", "west_width", "east_width", "east_x0",
             "channel", "lane_width", "tracker_width", "partition_height", "row_y0", "row_y1",
             "south_height", "north_height", "band_gap", "monitor_x", "monitor_y", "monitor_size",
             "partition_x"]
    script = f"set row_height {row.group(1)}\nset rev {revision}\nset level top\nsource flow/plan.tcl"
    values = tcl_values(script, names)
    result = {name: float(value) for name, value in values.items() if name != "partition_x"}
    result["row_height"] = float(row.group(1))
    words = values["partition_x"].split()
    result["partitions"] = [(words[i], float(words[i + 1])) for i in range(0, len(words), 2)]
    return result


def bumps(revision):
    """Bump grid of one revision from the bump script, held to its feed points."""
    script = ("rename puts tcl_puts\nproc puts {args} {}\n"
              f"set argv {revision}\nsource signoff/bumps.tcl\nrename puts {{}}\nrename tcl_puts puts")
    names = ["bump_pitch", "pad_size", "first_x", "first_y", "columns", "die_bottom", "die_height"]
    values = {name: float(value) for name, value in tcl_values(script, names).items()}
    counts = tcl_values(script, ["counts"])["counts"].split()
    values["counts"] = {counts[i]: int(counts[i + 1]) for i in range(0, len(counts), 2)}
    rows = []
    row = 0
    while values["first_y"] + row * values["bump_pitch"] + values["pad_size"] / 2 <= values["die_height"]:
        y = values["first_y"] + row * values["bump_pitch"]
        if y - values["pad_size"] / 2 >= values["die_bottom"]:
            rows.append((row, y))
        row += 1
    values["rows"] = rows
    feed = pathlib.Path(f"signoff/wbe_top.bumps_{revision}.toml")
    sources = tomllib.loads(feed.read_text())["power"]["sources"]
    for net, count in values["counts"].items():
        if len(sources.get(net, [])) != 3 * count:
            raise Missing(f"{feed} has {len(sources.get(net, []))} feed points of {net}, "
                          f"the bump script {3 * count}")
    return values


def read_lef(path):
    """Size and pins of the top's abstract, in its own frame (um)."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    shift_x, shift_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = found.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                shapes.append((layer, (x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y)))
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    """Die and pins of a layout, in die coordinates (um)."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [(m.group(1), [int(m.group(i)) / units for i in range(2, 6)])
                  for m in re.finditer(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        places = re.findall(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(places) != 1 and len(places) != len(layers):
            raise Missing(f"{path}: pin {words[1]} has {len(layers)} shapes and {len(places)} places")
        shapes = []
        for index, (layer, rect) in enumerate(layers):
            x, y, orient = places[min(index, len(places) - 1)]
            if orient != "N":
                raise Missing(f"{path}: pin {words[1]} in orientation {orient}")
            x, y = int(x) / units, int(y) / units
            shapes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
        pins[words[1]] = {"direction": direction, "use": use, "shapes": shapes}
    return die, pins


def layout(revision, outline):
    """Pins of the top of one revision in die coordinates, and where they come from."""
    lef = pathlib.Path(f"build/flow/top/rev_{revision}/views/wbe_top.lef")
    if lef.is_file():
        (width, height), pins = read_lef(lef)
        if abs(width - outline["die_width"]) > 1e-3 or abs(height - (outline["die_y1"] - outline["die_y0"])) > 1e-3:
            raise Missing(f"{lef} is {width} x {height} um, the floorplan script gives "
                          f"{outline['die_width']} x {outline['die_y1'] - outline['die_y0']:.3f} um")
        for pin in pins.values():
            pin["shapes"] = [(layer, (r[0], r[1] + outline["die_y0"], r[2], r[3] + outline["die_y0"]))
                             for layer, r in pin["shapes"]]
        return str(lef), "abstract", pins
    for stage in ("final", "eco", "route", "place", "floorplan"):
        path = pathlib.Path(f"build/flow/top/rev_{revision}/{stage}.def")
        if path.is_file():
            die, pins = read_def(path)
            if abs(die[1] - outline["die_y0"]) > 1e-3 or abs(die[3] - outline["die_y1"]) > 1e-3:
                raise Missing(f"{path} has its die at y = {die[1]} to {die[3]} um, the floorplan script "
                              f"at {outline['die_y0']} to {outline['die_y1']} um")
            kind = {"final": "final layout", "eco": "routing ECO's layout", "route": "routed layout",
                    "place": "placed layout", "floorplan": "floorplan"}[stage]
            return str(path), kind, pins
    raise Missing(f"no abstract and no layout of the top of revision {revision}")


# ===========================================================================
# Tables
# ===========================================================================
def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def um(value):
    return f"{value:,.3f}"


def block_outline(plans):
    a, b = plans["a"], plans["b"]
    lines = ["The outlines of both revisions are listed below, in revision A's frame (um). They are",
             "generated from the floorplan script (``flow/plan.tcl``) by ``scripts/integration_tables.py``.", ""]
    rows = []
    def both(label, value):
        rows.append((label, value(a), value(b)))
    both("Die, x", lambda p: f"0 to {um(p['die_width'])}")
    both("Die, y", lambda p: f"{um(p['die_y0'])} to {um(p['die_y1'])}")
    both("Size", lambda p: f"{um(p['die_width'])} x {um(p['die_y1'] - p['die_y0'])}")
    both("Origin of the abstract", lambda p: f"({um(0)}, {um(p['die_y0'])})")
    both("South strip", lambda p: "none" if p["die_y0"] == 0 else
         f"{um(p['strip'])} ({p['strip'] / p['row_height']:.0f} rows, {p['strip'] / p['die_a']:.2%})")
    both("Lane row, y", lambda p: f"{um(p['row_y0'])} to {um(p['row_y1'])}")
    both("South band height", lambda p: um(p["south_height"]))
    both("North band height", lambda p: um(p["north_height"]))
    both("West column width", lambda p: um(p["west_width"]))
    both("East column, x", lambda p: f"{um(p['east_x0'])} to {um(p['die_width'])}")
    both("Channel between columns", lambda p: um(p["channel"]))
    lines += table(("Figure", "Revision A", "Revision B"), rows)
    lines += ["", "The partitions stand in the lane row at the positions below (lower left corner, um).", ""]
    rows = []
    for (name, x), (_, x_b) in zip(a["partitions"], b["partitions"]):
        width = a["tracker_width"] if "tracker" in name else a["lane_width"]
        rows.append((f"``{name}``", um(width), um(x), f"({um(x)}, {um(a['row_y0'])})", f"({um(x_b)}, {um(b['row_y0'])})",
                     f"{um(a['partition_height'])} / {um(b['partition_height'])}"))
    lines += table(("Instance", "Width", "x", "Origin, A", "Origin, B", "Height A / B"), rows)
    return lines


def block_monitor(plans):
    a = plans["a"]
    x0, y0, size = a["monitor_x"], a["monitor_y"], a["monitor_size"]
    lines = [f"The keep-out covers ({um(x0)}, {um(y0)}) to ({um(x0 + size)}, {um(y0 + size)}) um in both revisions",
             "(generated from ``flow/plan.tcl``)."]
    if plans["b"]["monitor_y"] != y0 or plans["b"]["monitor_x"] != x0:
        raise Missing("the floorplan script places the monitor differently in revision B")
    return lines


def edge_of(shape, die):
    x0, y0, x1, y1 = shape[1]
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
    return min(distances, key=distances.get)


def along(shape, side):
    x0, y0, x1, y1 = shape[1]
    return (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2


def bit_ranges(bits):
    """Bits of a bus as ranges, highest first: [12:11], [10] or [9:0]."""
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    if not runs:
        return ""
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]"


def block_pins(plans, layouts):
    die = {r: (0.0, plans[r]["die_y0"], plans[r]["die_width"], plans[r]["die_y1"]) for r in "ab"}
    source_a, kind_a, pins_a = layouts["a"]
    source_b, kind_b, pins_b = layouts["b"]
    groups = {}
    for name, pin in sorted(pins_a.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in pins_b:
            raise Missing(f"pin {name} of revision A is not in {source_b}")
        shape = pin["shapes"][0]
        side = edge_of(shape, die["a"])
        shape_b = pins_b[name]["shapes"][0]
        if edge_of(shape_b, die["b"]) != side or abs(along(shape_b, side) - along(shape, side)) > 1e-3:
            raise Missing(f"pin {name} is not at the same place along the {side} edge in both revisions")
        bus = re.sub(r"\[\d+\]$", "", name)
        bit = re.search(r"\[(\d+)\]$", name)
        group = groups.setdefault((side, bus), {"direction": pin["direction"], "count": 0, "layers": set(), "along": [],
                                                "bits": []})
        group["count"] += 1
        if bit:
            group["bits"].append(int(bit.group(1)))
        group["layers"].update(layer for layer, _ in pin["shapes"])
        group["along"].append(along(shape, side))
    lines = ["The signal pins of ``wbe_top`` are listed below by edge, each bus once, with its layers and the",
             "span of its pin centres along the edge (um, west and east edges from south to north, north",
             "and south edges from west to east). The table is generated by ``scripts/integration_tables.py``",
             f"from the {kind_a} of revision A (``{source_a}``) and checked against the {kind_b} of",
             f"revision B (``{source_b}``). Every pin lies at the same place along its edge in both",
             "revisions.", ""]
    rows = []
    for side in EDGES:
        members = sorted(((key, group) for key, group in groups.items() if key[0] == side),
                         key=lambda item: min(item[1]["along"]))
        for (_, bus), group in members:
            rows.append((side, f"``{bus}{bit_ranges(group['bits'])}``", group["direction"].lower(), group["count"],
                         " ".join(sorted(group["layers"])), um(min(group["along"])), um(max(group["along"]))))
    lines += table(("Edge", "Port", "Dir", "Pins", "Layers", "From", "To"), rows)
    lines += ["", "The pins stand on the die edge of their side in each revision, as listed below (um).", ""]
    lines += table(("Edge", "Pins", "Revision A", "Revision B"),
                   [("west", sum(g["count"] for k, g in groups.items() if k[0] == "west"), "x = 0", "x = 0"),
                    ("north", sum(g["count"] for k, g in groups.items() if k[0] == "north"),
                     f"y = {um(die['a'][3])}", f"y = {um(die['b'][3])}"),
                    ("east", sum(g["count"] for k, g in groups.items() if k[0] == "east"),
                     f"x = {um(die['a'][2])}", f"x = {um(die['b'][2])}"),
                    ("south", sum(g["count"] for k, g in groups.items() if k[0] == "south"),
                     f"y = {um(die['a'][1])}", f"y = {um(die['b'][1])}")])
    return lines


def block_supply(layouts):
    lines = ["The supply pins of ``wbe_top`` are the M9 straps of its mesh, listed below for each revision",
             "(generated from the same files as the pin table, um).", ""]
    rows = []
    for revision in "ab":
        source, kind, pins = layouts[revision]
        for net in ("VDD", "VSS"):
            if net not in pins:
                raise Missing(f"no {net} pin in {source}")
            shapes = pins[net]["shapes"]
            layers = sorted({layer for layer, _ in shapes})
            xs = sorted((r[0] + r[2]) / 2 for _, r in shapes)
            widths = sorted({round(r[2] - r[0], 3) for _, r in shapes})
            y0 = min(r[1] for _, r in shapes)
            y1 = max(r[3] for _, r in shapes)
            pitch = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
            rows.append((revision.upper(), net, " ".join(layers), len(shapes), " ".join(um(w) for w in widths),
                         " ".join(um(p) for p in pitch), f"{um(xs[0])} to {um(xs[-1])}", f"{um(y0)} to {um(y1)}"))
    lines += table(("Rev.", "Net", "Layer", "Straps", "Width", "Pitch", "Centres, x", "y"), rows)
    return lines


def block_bumps(grids):
    lines = ["The bump map of each revision is listed below (um). It is generated from the bump script",
             "(``signoff/bumps.tcl``), whose feed points sign-off reads, by ``scripts/integration_tables.py``.",
             "Bumps stand on a square grid and alternate VDD and VSS in a checkerboard; the bump at the",
             "grid's first column and first row is VDD.", ""]
    rows = []
    for revision in "ab":
        grid = grids[revision]
        first_row, first_y = grid["rows"][0]
        last_row, last_y = grid["rows"][-1]
        first_net = "VDD" if first_row % 2 == 0 else "VSS"
        rows.append((revision.upper(), um(grid["bump_pitch"]), um(grid["pad_size"]), int(grid["columns"]),
                     len(grid["rows"]), f"({um(grid['first_x'])}, {um(first_y)}) {first_net}", um(last_y),
                     grid["counts"]["VDD"], grid["counts"]["VSS"]))
    lines += table(("Rev.", "Pitch", "Pad", "Columns", "Rows", "First bump", "Last row, y", "VDD", "VSS"), rows)
    return lines


def block_chains():
    lines = []
    for revision in "ab":
        report = pathlib.Path(f"build/checks/scan/top_rev_{revision}/chains.json")
        if not report.is_file():
            lines += [f"Revision {revision.upper()}: the scan check has traced no chain of this revision yet.", ""]
            continue
        chains = json.loads(report.read_text())["chains"]
        owners = ["lane 0", "lane 0", "lane 1", "lane 1", "lane 2", "lane 2", "lane 3", "lane 3",
                  "tracker", "tracker", "top, clk_core", "top, clk_core", "top, clk_tx"]
        lines += [f"The chains of revision {revision.upper()} as the scan check traced them on its netlists",
                  f"(``make check-scan``, ``{report}``) are listed below. Every scan flip-flop",
                  "inverts, so a chain of odd length gives its bits out complemented.", ""]
        rows = []
        for chain in chains:
            index = chain["index"]
            prefix = {"lane 0": "u_lane0.", "lane 1": "u_lane1.", "lane 2": "u_lane2.", "lane 3": "u_lane3.",
                      "tracker": "u_tracker."}.get(owners[index] if index < len(owners) else "", None)
            names = chain["flops"] if isinstance(chain["flops"], list) else []
            if prefix and any(not name.startswith(prefix) for name in names):
                raise Missing(f"{report}: chain {index} holds registers outside {prefix.rstrip('.')}")
            flops = len(chain["flops"]) if isinstance(chain["flops"], list) else int(chain["flops"])
            rows.append((f"``scan_in[{index}]``", f"``{chain['end']}``", owners[index] if index < len(owners) else "",
                         f"{flops:,}", "complemented" if flops % 2 else "as shifted in"))
        lines += table(("Input", "Output", "Registers of", "Flip-flops", "Bits out"), rows) + [""]
    return lines[:-1] if lines and lines[-1] == "" else lines


# ===========================================================================
# Document
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Generated tables of the integration notes")
    parser.add_argument("--document", default="doc/integration.rst")
    parser.add_argument("--check", action="store_true", help="fail if the document is not up to date")
    options = parser.parse_args()

    try:
        plans = {revision: plan(revision) for revision in "ab"}
        layouts = {revision: layout(revision, plans[revision]) for revision in "ab"}
        grids = {revision: bumps(revision) for revision in "ab"}
        blocks = {
            "outline": block_outline(plans),
            "monitor": block_monitor(plans),
            "pins":    block_pins(plans, layouts),
            "supply":  block_supply(layouts),
            "bumps":   block_bumps(grids),
            "chains":  block_chains(),
        }
    except (Missing, OSError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1

    document = pathlib.Path(options.document)
    text = document.read_text()
    new = text
    for name, lines in blocks.items():
        begin = f".. generated {name}: scripts/integration_tables.py writes what follows up to its end mark\n"
        end = f".. end of generated {name}\n"
        pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
        if not pattern.search(new):
            print(f"integration_tables: {document} has no marks for the {name} table", file=sys.stderr)
            return 1
        new = pattern.sub(lambda _: begin + "\n" + "\n".join(lines) + "\n\n" + end, new)
    if options.check:
        if new != text:
            print(f"integration_tables: {document} is not up to date", file=sys.stderr)
            return 1
        return 0
    document.write_text(new)
    print(f"integration_tables: {len(blocks)} tables written into {document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
