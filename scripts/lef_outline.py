# ---------------------------------------------------------------------------
# lef_outline.py
# Sets a block abstract's size and origin from its die
# ---------------------------------------------------------------------------
"""Rewrite SIZE, ORIGIN and FOREIGN of a block's abstract so that its outline
is the die of the layout (DIEAREA of its DEF) with its lower-left corner at
the macro's origin. A die that starts above y = 0, as in revision B, would
otherwise give an abstract that claims the strip below it."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_outline.py ABSTRACT.lef LAYOUT.def")
    lef_path, def_path = sys.argv[1:]
    units = None
    die = None
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                die = [int(value) for value in found.groups()]
                break
    if units is None or die is None:
        sys.exit(f"lef_outline: no UNITS or DIEAREA in {def_path}")
    x0, y0, x1, y1 = (value / units for value in die)

    def number(value):
        return f"{value if value != 0 else 0.0:g}"

    text = open(lef_path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"lef_outline: {lef_path} holds {len(macros)} macros, not one")
    name = macros[0]
    if len(re.findall(r"^\s*SIZE\s", text, re.M)) != 1 or len(re.findall(r"^\s*FOREIGN\s", text, re.M)) != 1:
        sys.exit(f"lef_outline: {lef_path} has not exactly one SIZE and one FOREIGN")
    text = re.sub(r"^(\s*)ORIGIN\s.*;\n", "", text, flags=re.M)
    text = re.sub(r"^(\s*)SIZE\s.*;", rf"\g<1>SIZE {x1 - x0:g} BY {y1 - y0:g} ;", text, flags=re.M)
    origin = f"{number(-x0)} {number(-y0)}"
    text = re.sub(r"^(\s*)FOREIGN\s.*;", rf"\g<1>FOREIGN {name} {origin} ;\n\g<1>ORIGIN {origin} ;", text, flags=re.M)
    with open(lef_path, "w") as stream:
        stream.write(text)
    print(f"lef_outline: {name} {x1 - x0:g} x {y1 - y0:g} um, origin at the die's corner ({x0:g}, {y0:g})")


if __name__ == "__main__":
    main()
