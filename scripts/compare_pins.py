#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_pins.py
# Compares the top's pins and keep-out between revisions
# ---------------------------------------------------------------------------
import argparse
import math
import re
import sys

# the specification's strip and monitor
STRIP_SHARE    = 0.08
MONITOR_SIZE   = 30.0
MONITOR_LAYERS = ("M1", "M2", "M3", "M4", "M5")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    """Die, rows, signal pins and hard blockages of one DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    row_ys = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    row_steps = [y1 - y0 for y0, y1 in zip(row_ys, row_ys[1:]) if y1 > y0]

    pins = {}
    for entry in section(text, "PINS").split(";"):
        tokens = entry.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        ports = []
        port = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT" or port is None and token in ("LAYER", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "place": None}
                ports.append(port)
                if token == "PORT":
                    index += 1
                    continue
            if token == "LAYER":
                layer = tokens[index + 1]
                numbers = [int(t) for t in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", t)][:4]
                port["shapes"].append((layer, tuple(numbers)))
                index += 2
            elif token in ("PLACED", "FIXED", "COVER"):
                port["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
                continue
            index += 1
        pins[name] = ports

    blockages = set()
    for entry in section(text, "BLOCKAGES").split(";"):
        tokens = entry.split()
        if not tokens or "SOFT" in tokens or "PARTIAL" in tokens:
            continue
        numbers = tuple(int(t) for t in tokens if re.fullmatch(r"-?\d+", t))
        kind = tokens[2] if tokens[1] == "LAYER" else tokens[1]
        blockages.add((kind, numbers[-4:]))
    return {"units": units, "die": die, "row": min(row_steps) if row_steps else None,
            "pins": pins, "blockages": blockages}


def edge(port, die):
    x, y, _ = port["place"]
    xlo, ylo, xhi, yhi = die
    distances = {"west": x - xlo, "east": xhi - x, "south": y - ylo, "north": yhi - y}
    return min(distances, key=distances.get)


def monitor_keepouts(blockages, units):
    """Hard placement blockages of the monitor's size with routing blockages on M1 to M5."""
    found = []
    for kind, rect in blockages:
        if kind != "PLACEMENT" or len(rect) != 4:
            continue
        width = (rect[2] - rect[0]) / units
        height = (rect[3] - rect[1]) / units
        if abs(width - MONITOR_SIZE) > 0.01 or abs(height - MONITOR_SIZE) > 0.01:
            continue
        if all((layer, rect) in blockages for layer in MONITOR_LAYERS):
            found.append(rect)
    return sorted(found)


def microns(values, units):
    return ", ".join(f"{v / units:.3f}" for v in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    options = parser.parse_args()
    a = read_def(options.revision_a)
    b = read_def(options.revision_b)
    units = a["units"]
    rules = ["outline", "names", "west", "north", "east", "south", "keep-out"]
    faults = {rule: [] for rule in rules}
    counts = {"west": 0, "north": 0, "east": 0, "south": 0}

    # ======================================================================
    # Outline: west, north and east edges fixed, south edge up by the strip
    # ======================================================================
    if a["units"] != b["units"]:
        faults["outline"].append(f"units differ: {a['units']} and {b['units']}")
    xlo_a, ylo_a, xhi_a, yhi_a = a["die"]
    xlo_b, ylo_b, xhi_b, yhi_b = b["die"]
    if (xlo_a, xhi_a, yhi_a) != (xlo_b, xhi_b, yhi_b):
        faults["outline"].append(f"west, north or east edge differs: die ({microns(a['die'], units)}) in A, "
                                 f"({microns(b['die'], units)}) in B")
    shift = ylo_b - ylo_a
    height = yhi_a - ylo_a
    strip_note = "strip not checked"
    if shift <= 0:
        faults["outline"].append("revision B's south edge does not move")
    elif a["row"] is None:
        faults["outline"].append("no rows in revision A, so the strip can't be checked against whole rows")
    else:
        rows = math.ceil(STRIP_SHARE * height / a["row"] - 1e-9)
        wanted = rows * a["row"]
        strip_note = (f"{STRIP_SHARE:.0%} of {height / units:.3f} um rounded up to {rows} rows of "
                      f"{a['row'] / units:.3f} um is {wanted / units:.3f} um")
        if shift != wanted:
            faults["outline"].append(f"strip of {shift / units:.3f} um, {strip_note}")

    # ======================================================================
    # Pins
    # ======================================================================
    if set(a["pins"]) != set(b["pins"]):
        faults["names"].append(f"pins only in A: {sorted(set(a['pins']) - set(b['pins']))}, "
                               f"only in B: {sorted(set(b['pins']) - set(a['pins']))}")

    # South pins move with the south edge; the others stay in die coordinates.
    south_a = []
    south_b = []
    for name in sorted(set(a["pins"]) & set(b["pins"])):
        ports_a = a["pins"][name]
        ports_b = b["pins"][name]
        if not ports_a or not ports_b or any(p["place"] is None for p in ports_a + ports_b):
            faults["names"].append(f"{name}: not placed")
            continue
        side = edge(ports_a[0], a["die"])
        counts[side] += 1
        side_b = edge(ports_b[0], b["die"])
        if side_b != side:
            faults[side].append(f"{name}: on the {side} edge in A and the {side_b} edge in B")
            continue
        if len(ports_a) != len(ports_b):
            faults[side].append(f"{name}: {len(ports_a)} shapes in A, {len(ports_b)} in B")
            continue
        for port_a, port_b in zip(ports_a, ports_b):
            xa, ya, orient_a = port_a["place"]
            xb, yb, orient_b = port_b["place"]
            want_y = ya + shift if side == "south" else ya
            if port_a["shapes"] != port_b["shapes"] or orient_a != orient_b:
                faults[side].append(f"{name}: layer or shape differs ({port_a['shapes']} {orient_a} "
                                    f"against {port_b['shapes']} {orient_b})")
            elif (xa, want_y) != (xb, yb):
                faults[side].append(f"{name}: at ({microns((xb, yb), units)}) um in B, "
                                    f"({microns((xa, want_y), units)}) um wanted")
        if side == "south":
            south_a.append((ports_a[0]["place"][0], name))
            south_b.append((ports_b[0]["place"][0], name))

    # order and spacing along the south edge
    south_a.sort()
    south_b.sort()
    if [name for _, name in south_a] != [name for _, name in south_b]:
        swapped = [(name_a, name_b) for (_, name_a), (_, name_b) in zip(south_a, south_b) if name_a != name_b]
        faults["south"].append(f"south pins in another order: {len(swapped)} places differ, the first "
                               f"{swapped[0][0]} in A, {swapped[0][1]} in B" if swapped else "south pins in another order")
    spacing_a = [x1 - x0 for (x0, _), (x1, _) in zip(south_a, south_a[1:])]
    spacing_b = [x1 - x0 for (x0, _), (x1, _) in zip(south_b, south_b[1:])]
    if spacing_a != spacing_b:
        faults["south"].append("south pins at another spacing")
    for side in counts:
        if counts[side] == 0:
            faults[side].append(f"no {side} pins in revision A")

    # ======================================================================
    # Monitor keep-out and every other hard blockage, in die coordinates
    # ======================================================================
    monitor_a = monitor_keepouts(a["blockages"], units)
    monitor_b = monitor_keepouts(b["blockages"], units)
    if len(monitor_a) != 1:
        faults["keep-out"].append(f"{len(monitor_a)} monitor keep-outs in revision A, one wanted (placement and "
                                  f"M1 to M5 routing blockages on one {MONITOR_SIZE:.0f} x {MONITOR_SIZE:.0f} um rectangle)")
    if monitor_a != monitor_b:
        faults["keep-out"].append(f"monitor keep-out differs: A {[microns(r, units) for r in monitor_a]}, "
                                  f"B {[microns(r, units) for r in monitor_b]}")
    if a["blockages"] != b["blockages"]:
        faults["keep-out"].append(f"keep-out differs: only in A {sorted(a['blockages'] - b['blockages'])}, "
                                  f"only in B {sorted(b['blockages'] - a['blockages'])}")

    # ======================================================================
    # Statements
    # ======================================================================
    def verdict(rule):
        return "FAIL" if faults[rule] else "PASS"

    print(f"revision A: {options.revision_a}, die ({microns(a['die'], units)}) um")
    print(f"revision B: {options.revision_b}, die ({microns(b['die'], units)}) um")
    print(f"outline: west, north and east edges identical, south edge up {shift / units:.3f} um ({strip_note}): "
          f"{verdict('outline')}")
    print(f"pin names: {len(a['pins'])} signal pins in A, {len(b['pins'])} in B, the same names: {verdict('names')}")
    for side in ("west", "north", "east"):
        print(f"{side} pins: {counts[side]}, identical in die coordinates (name, layer, shape, orientation, "
              f"position): {verdict(side)}")
    print(f"south pins: {counts['south']}, same layer, shape and x, moved {shift / units:.3f} um with the edge, "
          f"same order and spacing: {verdict('south')}")
    print(f"monitor keep-out: placement and M1 to M5 routing blockages at "
          f"({'; '.join(microns(r, units) for r in monitor_a) or 'none'}) um, identical in die coordinates, "
          f"with all {len(a['blockages'])} hard blockages: {verdict('keep-out')}")
    failed = 0
    for rule in rules:
        for fault in faults[rule]:
            print(f"FAIL {fault}")
            failed += 1
    print(f"pin comparison: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
