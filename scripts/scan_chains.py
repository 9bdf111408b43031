#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py
# Reads scan chains from netlists, writes the shift testbench
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys

# ===========================================================================
# Structural Verilog
# ===========================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Tokens:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.items = TOKEN.findall(text)
        self.position = 0

    def next(self):
        token = self.items[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def done(self):
        return self.position >= len(self.items)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bit_names(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def expression(stream, ranges):
    """One connection or assignment side, as bits from the most significant."""
    token = stream.next()
    if token == "{":
        bits = []
        while True:
            bits += expression(stream, ranges)
            if stream.next() == "}":
                return bits
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        number = int(re.sub("[xXzZ]", "0", digits), base)
        return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
    name = token[1:] if token.startswith("\\") else token
    if stream.peek() == "[":
        stream.next()
        msb = int(stream.next())
        if stream.next() == ":":
            lsb = int(stream.next())
            stream.next()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [f"{name}[{msb}]"]
    return bit_names(name, ranges)


def parse_netlist(path, modules):
    stream = Tokens(open(path).read())
    module = None
    while not stream.done():
        token = stream.next()
        if token == "module":
            module = Module(stream.next().lstrip("\\"))
            while True:
                token = stream.next()
                if token == ";":
                    break
                if token not in "(),":
                    module.ports.append(token.lstrip("\\"))
            modules[module.name] = module
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            kind = token
            width = None
            if stream.peek() == "[":
                stream.next()
                msb = int(stream.next())
                stream.next()
                lsb = int(stream.next())
                stream.next()
                width = (msb, lsb)
            while True:
                name = stream.next().lstrip("\\")
                if width:
                    module.ranges[name] = width
                if kind != "wire":
                    module.directions[name] = kind
                if stream.next() == ";":
                    break
        elif token == "assign":
            left = expression(stream, module.ranges)
            stream.next()
            right = expression(stream, module.ranges)
            stream.next()
            module.assigns.append((left, right))
        else:
            cell = token.lstrip("\\")
            name = stream.next().lstrip("\\")
            if name == "#":
                raise SystemExit(f"{path}: parameters on {cell} are not read")
            stream.next()
            pins = {}
            while True:
                token = stream.next()
                if token == ")":
                    break
                if token == ".":
                    pin = stream.next()
                    stream.next()
                    pins[pin] = [] if stream.peek() == ")" else expression(stream, module.ranges)
                    stream.next()
            stream.next()
            module.instances.append((cell, name, pins))
    return modules


def cell_directions(path):
    """Output pins of every cell model, from its port declarations."""
    outputs = {}
    current = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\S+?)\s*[(#;]", line)
        if found:
            current = found.group(1)
            outputs[current] = set()
        for name in re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line):
            if current:
                outputs[current].add(name)
    return outputs


# ===========================================================================
# Connectivity of one module
# ===========================================================================
class Nets:
    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.sinks = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell in modules:
                directions = {pin: modules[cell].directions.get(pin) for pin in pins}
            else:
                outs = cell_outputs.get(cell, set())
                directions = {pin: ("output" if pin in outs else "input") for pin in pins}
            for pin, bits in pins.items():
                if directions.get(pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    if cell in modules:
                        msb, lsb = modules[cell].ranges.get(pin, (0, 0))
                        index = msb - position if msb >= lsb else msb + position
                        label = f"{pin}[{index}]" if pin in modules[cell].ranges else pin
                    else:
                        label = pin
                    self.sinks.setdefault(self.find(bit), []).append((name, label))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def connection(pins, label):
    """Bit of an instance pin such as scan_in[1] or QN."""
    found = re.match(r"(.+)\[(\d+)\]$", label)
    if found and found.group(1) in pins:
        bits = pins[found.group(1)]
        return bits, int(found.group(2))
    return pins.get(label, []), None


# ===========================================================================
# Chain tracing
# ===========================================================================
LINK_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDFH")


class Tracer:
    def __init__(self, modules, top, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.nets = {}
        self.top = top

    def nets_of(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name], self.modules, self.cell_outputs)
        return self.nets[name]

    def module_port_bits(self, module, port):
        return bit_names(port, module.ranges) if port in module.ranges else [port]

    def leads_to_scan(self, module_name, name, depth=0):
        """Whether a buffer or inverter feeds a scan input or a scan port."""
        nets = self.nets_of(module_name)
        module = self.modules[module_name]
        cell, pins = nets.instances[name]
        outputs = [pins[pin] for pin in pins if pin in self.cell_outputs.get(cell, set()) and pins[pin]]
        if len(outputs) != 1 or depth > 64:
            return False
        root = nets.find(outputs[0][0])
        for port in module.directions:
            if port.startswith("scan_out") and any(nets.find(b) == root for b in self.module_port_bits(module, port)):
                return True
        for sink, pin in nets.sinks.get(root, []):
            sink_cell = nets.instances[sink][0]
            if SCAN_FLOPS.match(sink_cell) and pin == "SI":
                return True
            if sink_cell in self.modules and pin.startswith("scan_in"):
                return True
            if LINK_CELLS.match(sink_cell) and self.leads_to_scan(module_name, sink, depth + 1):
                return True
        return False

    def follow(self, scope, bit, chain, faults):
        """Walks one chain from a net to a port of the top; scope lists (module, path, pins) downwards."""
        while True:
            module_name, path, _ = scope[-1]
            module = self.modules[module_name]
            nets = self.nets_of(module_name)
            root = nets.find(bit)

            # the net leaves this module through an output port
            leaving = None
            for port, kind in module.directions.items():
                if kind == "output" and leaving is None:
                    for port_bit in self.module_port_bits(module, port):
                        if nets.find(port_bit) == root:
                            leaving = (port, port_bit)
                            break
            if leaving:
                port, port_bit = leaving
                if len(scope) == 1:
                    chain["end"] = port_bit
                    return
                bits, index = connection(scope[-1][2], port_bit)
                if not bits:
                    faults.append(f"{path}{port_bit} is unconnected above")
                    return
                msb, lsb = module.ranges.get(port, (0, 0))
                position = 0 if index is None else (msb - index if msb >= lsb else index - msb)
                scope = scope[:-1]
                bit = bits[position]
                continue

            followers = []
            for name, pin in nets.sinks.get(root, []):
                cell, pins = nets.instances[name]
                if SCAN_FLOPS.match(cell) and pin == "SI":
                    followers.append(("flop", name, cell, pins, pin))
                elif LINK_CELLS.match(cell) and self.leads_to_scan(module_name, name):
                    followers.append(("link", name, cell, pins, pin))
                elif cell in self.modules and pin.startswith("scan_in"):
                    followers.append(("down", name, cell, pins, pin))
            if len(followers) != 1:
                what = "no scan input" if not followers else f"{len(followers)} scan inputs"
                faults.append(f"net {path}{root} reaches {what}")
                return
            kind, name, cell, pins, pin = followers[0]
            if kind == "flop":
                if path + name in chain["visited"]:
                    faults.append(f"{path}{name} closes a loop")
                    return
                chain["visited"].add(path + name)
                chain["flops"].append(path + name)
                bit = (pins.get("QN") or [None])[0]
                if bit is None:
                    faults.append(f"{path}{name} has no QN")
                    return
            elif kind == "link":
                chain["links"].append(path + name)
                if cell.startswith(("INV", "CKINV")):
                    chain["inverters"] += 1
                output = [p for p in pins if p in self.cell_outputs.get(cell, set())]
                if len(output) != 1 or not pins[output[0]]:
                    faults.append(f"{path}{name} has no single output")
                    return
                bit = pins[output[0]][0]
            else:
                scope = scope + [(cell, f"{path}{name}.", pins)]
                bit = pin

    def chains(self, count):
        results = []
        for index in range(count):
            chain = {"index": index, "flops": [], "links": [], "inverters": 0, "end": None, "faults": [],
                     "visited": set()}
            start = f"scan_in[{index}]"
            self.follow([(self.top, "", {})], start, chain, chain["faults"])
            del chain["visited"]
            results.append(chain)
        return results

    def scan_flops(self, name=None, path=""):
        name = name or self.top
        found = []
        for cell, instance, pins in self.modules[name].instances:
            if SCAN_FLOPS.match(cell):
                found.append(path + instance)
            elif cell in self.modules:
                found += self.scan_flops(cell, f"{path}{instance}.")
        return found


# ===========================================================================
# Testbench
# ===========================================================================
def testbench(module, chains, clocks, extra_cycles):
    lengths = [len(chain["flops"]) for chain in chains]
    count = len(chains)
    cycles = max(lengths) + extra_cycles
    lines = [
        "// ---------------------------------------------------------------------------",
        "// scan_shift_tb.sv",
        "// Shifts a pattern through every scan chain",
        "// ---------------------------------------------------------------------------",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic pattern [CHAINS][CYCLES];",
        "  int   agreed [CHAINS];",
        "  int   complemented [CHAINS];",
        "  int   unknown [CHAINS];",
        "  int   compared [CHAINS];",
        "",
    ]
    connections = []
    for port in module.ports:
        kind = module.directions.get(port)
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif kind == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port.endswith("_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines.append("  );")
    lines += [
        "",
        "  // shift clock, 10 ns",
        "  always #5 clock = ~clock;",
        "",
        "  // one pseudo-random sequence a chain",
        "  initial begin",
        "    logic [31:0] state;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 32'h1 + chain * 32'h9e3779b9;",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        pattern[chain][cycle] = state[7];",
        "      end",
        "    end",
        "  end",
        "",
        "  // Every stage inverts once, since each flop drives the next from QN.",
        "  // The bit captured at clock n is at scan_out after clock n + LENGTH - 1.",
        "  initial begin",
        "    int source;",
        "    logic expected;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        source = cycle - LENGTH[chain];",
        "        if (source >= 0) begin",
        "          expected = pattern[chain][source] ^ LENGTH[chain][0];",
        "          compared[chain]++;",
        "          if ($isunknown(scan_out[chain])) unknown[chain]++;",
        "          else if (scan_out[chain] === expected) agreed[chain]++;",
        "          else complemented[chain]++;",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "    @(negedge clock);",
        "    report();",
        "    $finish;",
        "  end",
        "",
        "  function automatic void report();",
        "    int failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (compared[chain] > 0 && agreed[chain] == compared[chain]) begin",
        "        $display(\"PASS chain %0d: %0d flops, %0d bits out as shifted in\", chain, LENGTH[chain], compared[chain]);",
        "      end else begin",
        "        failed++;",
        "        if (unknown[chain] > 0)",
        "          $display(\"FAIL chain %0d: broken, %0d of %0d bits unknown\", chain, unknown[chain], compared[chain]);",
        "        else if (complemented[chain] == compared[chain])",
        "          $display(\"FAIL chain %0d: inverts unexpectedly, every bit complemented\", chain);",
        "        else",
        "          $display(\"FAIL chain %0d: %0d of %0d bits differ (order or length)\", chain, complemented[chain], compared[chain]);",
        "      end",
        "    end",
        "    $display(\"scan shift: %s\", failed ? \"FAIL\" : \"PASS\");",
        "    if (failed) $error(\"%0d chains fail\", failed);",
        "  endfunction",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--stubs", required=True, help="empty modules of taps and fill")
    parser.add_argument("--extra-cycles", type=int, default=256)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        parse_netlist(path, modules)
    cell_outputs = {}
    for path in options.cells:
        cell_outputs.update(cell_directions(path))
    tracer = Tracer(modules, options.top, cell_outputs)
    chains = tracer.chains(options.chains)

    # every scan flop on exactly one chain, each chain to its own port
    failures = 0
    seen = {}
    for chain in chains:
        want = f"scan_out[{chain['index']}]"
        if chain["end"] and chain["end"] != want:
            chain["faults"].append(f"ends at {chain['end']}, not {want}: chains out of order")
        if chain["inverters"] % 2:
            chain["faults"].append(f"{chain['inverters']} inverters on its links: it inverts unexpectedly")
        for flop in chain["flops"]:
            if flop in seen:
                chain["faults"].append(f"{flop} also on chain {seen[flop]}")
            seen[flop] = chain["index"]
    loose = [flop for flop in tracer.scan_flops() if flop not in seen]

    for chain in chains:
        status = "FAIL" if chain["faults"] or not chain["end"] else "PASS"
        failures += status == "FAIL"
        print(f"{status} trace chain {chain['index']}: {len(chain['flops'])} flops, "
              f"{len(chain['links'])} link cells, {chain['inverters']} inverters, "
              f"ends at {chain['end']} {'; '.join(chain['faults'][:3])}")
    if loose:
        failures += 1
        print(f"FAIL trace: {len(loose)} scan flops on no chain, e.g. {loose[:3]}")

    # cells without a model: empty ones are taps and fill, others a fault
    defined = set(modules) | set(tracer.cell_outputs)
    missing = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in defined:
                missing[cell] = missing.get(cell, False) or any(pins.values())
    unmodelled = sorted(cell for cell, connected in missing.items() if connected)
    if unmodelled:
        failures += 1
        print(f"FAIL models: no model of {unmodelled}")
    with open(options.stubs, "w") as stubs:
        for cell in sorted(cell for cell, connected in missing.items() if not connected):
            stubs.write(f"module {cell};\nendmodule\n")

    json.dump({"top": options.top, "chains": chains, "loose": loose}, open(options.report, "w"), indent=1)
    open(options.bench, "w").write(testbench(modules[options.top], chains, options.clocks, options.extra_cycles))
    print(f"scan trace {options.top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
