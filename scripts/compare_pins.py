#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_pins.py
# Compares the top's pins and keep-out between revisions
# ---------------------------------------------------------------------------
import argparse
import re
import sys


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    """Die, signal pins and hard blockages of one DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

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
    return {"units": units, "die": die, "pins": pins, "blockages": blockages}


def edge(port, die):
    x, y, _ = port["place"]
    xlo, ylo, xhi, yhi = die
    distances = {"west": x - xlo, "east": xhi - x, "south": y - ylo, "north": yhi - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    options = parser.parse_args()
    a = read_def(options.revision_a)
    b = read_def(options.revision_b)
    faults = []
    counts = {"west": 0, "north": 0, "east": 0, "south": 0}

    if a["units"] != b["units"]:
        faults.append(f"units differ: {a['units']} and {b['units']}")
    if set(a["pins"]) != set(b["pins"]):
        faults.append(f"pins only in A: {sorted(set(a['pins']) - set(b['pins']))[:5]}, "
                      f"only in B: {sorted(set(b['pins']) - set(a['pins']))[:5]}")

    # South pins move with the south edge; the others stay in die coordinates.
    shift = b["die"][1] - a["die"][1]
    south_a = []
    south_b = []
    for name in sorted(set(a["pins"]) & set(b["pins"])):
        ports_a = a["pins"][name]
        ports_b = b["pins"][name]
        if not ports_a or any(p["place"] is None for p in ports_a + ports_b):
            faults.append(f"{name}: not placed")
            continue
        side = edge(ports_a[0], a["die"])
        counts[side] += 1
        if edge(ports_b[0], b["die"]) != side:
            faults.append(f"{name}: on the {side} edge in A and the {edge(ports_b[0], b['die'])} edge in B")
            continue
        if len(ports_a) != len(ports_b):
            faults.append(f"{name}: {len(ports_a)} shapes in A, {len(ports_b)} in B")
            continue
        for port_a, port_b in zip(ports_a, ports_b):
            xa, ya, orient_a = port_a["place"]
            xb, yb, orient_b = port_b["place"]
            want_y = ya + shift if side == "south" else ya
            if port_a["shapes"] != port_b["shapes"] or orient_a != orient_b:
                faults.append(f"{name}: layer or shape differs ({port_a['shapes']} {orient_a} against {port_b['shapes']} {orient_b})")
            elif (xa, want_y) != (xb, yb):
                faults.append(f"{name}: at ({xb}, {yb}) in B, ({xa}, {want_y}) wanted")
        if side == "south":
            south_a.append((ports_a[0]["place"][0], name))
            south_b.append((ports_b[0]["place"][0], name))

    # order and spacing along the south edge
    order_a = [name for _, name in sorted(south_a)]
    order_b = [name for _, name in sorted(south_b)]
    if order_a != order_b:
        faults.append("south pins in another order")
    spacing_a = [x1 - x0 for (x0, _), (x1, _) in zip(sorted(south_a), sorted(south_a)[1:])]
    spacing_b = [x1 - x0 for (x0, _), (x1, _) in zip(sorted(south_b), sorted(south_b)[1:])]
    if spacing_a != spacing_b:
        faults.append("south pins at another spacing")

    # the monitor keep-out and any other hard blockage
    if a["blockages"] != b["blockages"]:
        faults.append(f"keep-out differs: only in A {sorted(a['blockages'] - b['blockages'])[:3]}, "
                      f"only in B {sorted(b['blockages'] - a['blockages'])[:3]}")
    if not a["blockages"]:
        faults.append("no keep-out in revision A")

    scale = a["units"]
    print(f"revision A die {[v / scale for v in a['die']]} um, revision B die {[v / scale for v in b['die']]} um")
    print(f"pins compared: west {counts['west']}, north {counts['north']}, east {counts['east']}, "
          f"south {counts['south']} (moved {shift / scale:.3f} um with the edge)")
    print(f"hard blockages compared: {len(a['blockages'])}")
    for fault in faults:
        print(f"FAIL {fault}")
    if shift <= 0:
        faults.append("revision B's south edge does not move")
        print("FAIL revision B's south edge does not move")
    print(f"pin comparison: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
