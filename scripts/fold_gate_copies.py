#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fold_gate_copies.py
# Folds clock gate copies back into their original gate
# ---------------------------------------------------------------------------
"""usage: fold_gate_copies.py SOURCE RESULT

Removes each clock gate named ORIGINAL_copy_N whose ORIGINAL is a clock gate
of the same netlist, and hangs the loads of its gated clock on the
original's. Prints the number of copies folded. The result is only a step of
the equivalence check, which proves it against both the RTL and SOURCE.
"""
import re
import sys

GATE = re.compile(r"^ *(ICG\S*)\s+(\\\S+\s|\S+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, result = sys.argv[1:]
    text = open(source).read()

    gates = {}
    for match in GATE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "GCLK" not in pins:
            print(f"FAIL clock gate {name} has no GCLK connection")
            return 1
        gates[name] = (match.span(), pins["GCLK"])

    copies = []
    for name, (span, net) in gates.items():
        original = re.sub(r"_copy_[0-9]+$", "", name)
        if original != name:
            if original not in gates:
                print(f"FAIL {name} has no original clock gate {original}")
                return 1
            copies.append((span, net, gates[original][1]))

    # remove the copies from the end backwards, then move their loads
    for span, _, _ in sorted(copies, reverse=True):
        text = text[:span[0]] + text[span[1]:]
    for _, copy_net, original_net in copies:
        load = re.compile(r"\(\s*" + re.escape(copy_net) + r"\s*\)")
        text = load.sub("(" + original_net + " )", text)

    open(result, "w").write(text)
    print(len(copies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
