#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# remove_ports.py
# Turns output ports of a netlist's top into wires
# ---------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("result")
    options = parser.parse_args()
    text = open(options.source).read()

    header = re.search(rf"module\s+\\?{re.escape(options.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"FAIL no module {options.top} in {options.source}")
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in options.port]
    if len(kept) + len(options.port) != len(ports):
        print(f"FAIL {options.top} lacks some of {options.port}")
        return 1
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # the declaration becomes a wire of the same width, inside the top alone
    body_start = start
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in options.port:
        body, count = re.subn(rf"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            print(f"FAIL no declaration of output {port}")
            return 1
    open(options.result, "w").write(text[:body_start] + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
