#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from each scan input to its scan output."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP|ANTENNA)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
            if word == "endmodule":
                yield statement
                statement = []


def bits(module, words):
    """Bit nets of an expression, most significant first."""
    if words[0] == "{":
        result = []
        depth = 0
        part = []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                result += bits(module, part)
                part = []
                continue
            depth += word == "{"
            depth -= word == "}"
            part.append(word)
        return result + bits(module, part)
    if re.match(r"\d+'", words[0]):
        width, value = re.match(r"(\d+)'[bB]([01xXzZ_]+)", words[0]).groups()
        value = value.replace("_", "").zfill(int(width))
        return ["1'b" + digit for digit in value]
    name = words[0]
    if len(words) == 4 and words[1] == "[":
        return ["%s[%s]" % (name, words[2])]
    if len(words) == 6 and words[1] == "[":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    return [name]


def parse(path, modules):
    with open(path) as handle:
        words = tokens(handle.read())
    module = None
    for statement in statements(words):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if width:
                    module.widths[name] = width
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equal = statement.index("=")
            left = bits(module, statement[1:equal])
            right = bits(module, statement[equal + 1:])
            for target, source in zip(left, right):
                if target != source:
                    module.aliases[target] = source
        elif module is not None and len(statement) > 2 and statement[2] == "(":
            master, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        word = statement[end]
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    if end > start:
                        pins[pin] = bits(module, statement[start:end])
                    index = end + 1
                else:
                    index += 1
            module.instances.append((master, name, pins))


class Netlist:
    def __init__(self, modules, module):
        self.modules = modules
        self.module = modules[module]
        self.masters = {}
        self.connections = {}
        self.loads = {}
        for master, name, pins in self.module.instances:
            self.masters[name] = master
            widths = modules[master].widths if master in modules else {}
            table = {}
            for pin, nets in pins.items():
                if pin in widths and len(nets) > 1:
                    high, low = widths[pin]
                    step = -1 if high >= low else 1
                    for i, net in zip(range(high, low + step, step), nets):
                        table["%s[%d]" % (pin, i)] = self.module.root(net)
                else:
                    table[pin] = self.module.root(nets[0])
            self.connections[name] = table
            for pin, net in table.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.drivers = {}
        for name, table in self.connections.items():
            master = self.masters[name]
            if "Y" in table and (BUFFER.match(master) or INVERTER.match(master)):
                self.drivers[table["Y"]] = name
        self.gates = {}
        for name, table in self.connections.items():
            if CLOCK_GATE.match(self.masters[name]) and "GCLK" in table:
                self.gates[table["GCLK"]] = name
        self.inputs = {}
        for port, direction in self.module.ports.items():
            if direction == "input":
                for net in bits(self.module, [port]):
                    self.inputs[self.module.root(net)] = net
        self.outputs = {}
        for port, direction in self.module.ports.items():
            if direction == "output" and port == "test_scan_out":
                for net in bits(self.module, [port]):
                    self.outputs.setdefault(self.module.root(net), []).append(net)

    def next_stops(self, net):
        """Scan stops reached from a net through buffers and inverters, with their inversion."""
        stops = []
        pending = [(self.module.root(net), 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                stops.append(("port", port, inversion))
            for instance, pin in self.loads.get(net, []):
                master = self.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, inversion))
                elif master in self.modules and pin.startswith("test_scan_in["):
                    stops.append(("block", (instance, pin), inversion))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.connections[instance].get("Y")
                    if output:
                        pending.append((output, inversion ^ bool(INVERTER.match(master))))
        return stops


def source(netlist, net):
    """Input port behind a net through buffers and inverter pairs, or None."""
    inversion = 0
    for depth in range(64):
        if net in netlist.inputs:
            return None if inversion else netlist.inputs[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        inversion ^= bool(INVERTER.match(netlist.masters[driver]))
        net = netlist.connections[driver].get("A")
    return None


def clock_inverted(netlist, net):
    """Whether a clock net is inverted on its way back through buffers, inverters and clock gates."""
    inversion = 0
    for depth in range(256):
        if net in netlist.drivers:
            driver = netlist.drivers[net]
            inversion ^= bool(INVERTER.match(netlist.masters[driver]))
            net = netlist.connections[driver].get("A")
        elif net in netlist.gates:
            net = netlist.connections[netlist.gates[net]].get("CLK")
        else:
            break
    return bool(inversion)


def check_enables(netlist, modules, failures, prefix=""):
    """Every scan flop's SE on test_scan_en, every clock gate's SE on test_scan_en or test_mode."""
    count = 0
    for name, master in netlist.masters.items():
        pins = netlist.connections[name]
        if SCAN_FLOP.match(master):
            allowed = ("test_scan_en",)
            checks = ["SE"]
        elif CLOCK_GATE.match(master):
            allowed = ("test_scan_en", "test_mode")
            checks = ["SE"]
        elif master in modules:
            allowed = None
            checks = ["test_scan_en", "test_mode"]
        else:
            continue
        for pin in checks:
            port = source(netlist, pins[pin]) if pin in pins else None
            if port not in (allowed or (pin,)):
                failures.append("%s%s/%s is driven from %s" % (prefix, name, pin, port or "no test input"))
            count += 1
    return count


def trace(netlist, start, blocks, entries=None):
    """Follow one chain from a net; returns (flops, phases, inversion, end port or error).

    A flop's phase is the inversion from the chain's input to its SI pin."""
    path = []
    phases = []
    inversion = 0
    net = start
    visited = set()
    while True:
        stops = netlist.next_stops(net)
        if len(stops) != 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4]) or "nothing"
            return path, phases, inversion, "%s reaches %d scan loads (%s)" % (net, len(stops), names)
        kind, target, step = stops[0]
        inversion ^= step
        if kind == "port":
            return path, phases, inversion, target
        if kind == "flop":
            if target in visited:
                return path, phases, inversion, "loop at %s" % target
            visited.add(target)
            path.append(target)
            phases.append(inversion)
            inversion ^= 1
            net = netlist.connections[target].get("QN")
            if net is None:
                return path, phases, inversion, "%s has no QN net" % target
            continue
        instance, pin = target
        master = netlist.masters[instance]
        inner, inner_phases, inner_inversion, end = blocks[master](pin)
        if not end.startswith("test_scan_out["):
            return path, phases, inversion, "%s/%s: %s" % (instance, pin, end)
        path += [(instance, flop) for flop in inner]
        phases += [inversion ^ phase for phase in inner_phases]
        if entries is not None:
            entries.append("%s/%s" % (instance, pin))
        inversion ^= inner_inversion
        net = netlist.connections[instance].get(end)
        if net is None:
            return path, phases, inversion, "%s/%s is not connected" % (instance, end)


def reference(flop):
    """Hierarchical name of a flop below the bench's dut, escaped names closed by a space."""
    parts = list(flop) if isinstance(flop, tuple) else [flop]
    return ".".join(["dut"] + [part + " " if part.startswith("\\") else part for part in parts])


def write_probes(path, flops, tasks=1000):
    """Capture probes: one task per pin kind, each split into tasks of a thousand lines."""
    with open(path, "w") as handle:
        handle.write("// Written by tests/scan_shift/scan_chains.py\n")
        for kind, pin in (("data", "D"), ("clock", "CLK"), ("state", "QN")):
            names = []
            for first in range(0, len(flops), tasks):
                name = "probe_%s_%d" % (kind, first // tasks)
                names.append(name)
                handle.write("\ntask automatic %s();\n" % name)
                for index in range(first, min(first + tasks, len(flops))):
                    handle.write("  check.%s[%d] = %s.%s;\n" % (kind, index, reference(flops[index]), pin))
                handle.write("endtask\n")
            handle.write("\ntask automatic probe_%s();\n" % kind)
            for name in names:
                handle.write("  %s();\n" % name)
            handle.write("endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--flops")
    parser.add_argument("--probes")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        parse(path, modules)
    if args.top not in modules:
        sys.exit("scan_chains: no module %s in %s" % (args.top, " ".join(args.netlist)))
    known = set()
    for path in args.cells:
        with open(path) as handle:
            known.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))

    # Cell models
    # Yosys leaves the clock gates out of its Liberty models, so they are written here as a
    # latch that opens while the clock is low. Physical-only cells get empty modules.
    stubs = []
    failures = []
    used = {}
    for module in modules.values():
        for master, name, pins in module.instances:
            used.setdefault(master, set()).update(pins)
    for master in sorted(used):
        if master in modules or master in known:
            continue
        if CLOCK_GATE.match(master):
            stubs.append(
                "module %s (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n"
                "  input ENA, SE, CLK;\n"
                "  reg enable_latched;\n"
                "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latched;\n"
                "endmodule\n" % master)
        elif PHYSICAL.match(master):
            pins = sorted(used[master])
            declarations = "".join("  input %s;\n" % pin for pin in pins)
            stubs.append("module %s (%s);\n%sendmodule\n" % (master, ", ".join(pins), declarations))
        else:
            failures.append("no model for cell %s" % master)
    with open(args.stubs, "w") as handle:
        handle.write("// Written by tests/scan_shift/scan_chains.py\n")
        handle.write("\n".join(stubs))

    # Without a chain table only the models are wanted
    if not args.chains:
        for failure in failures:
            print("scan_chains: " + failure)
        sys.exit(1 if failures else 0)

    # Hardened blocks inside the top
    netlists = {}
    traces = {}

    def block_trace(master):
        def run(pin):
            key = (master, pin)
            if key not in traces:
                if master not in netlists:
                    netlists[master] = Netlist(modules, master)
                block = netlists[master]
                start = block.module.root(pin)
                traces[key] = trace(block, start, blocks)
            return traces[key]
        return run

    blocks = {name: block_trace(name) for name in modules if name != args.top}
    top = Netlist(modules, args.top)
    netlists[args.top] = top

    # Chains in port order
    inputs = sorted(bits(top.module, ["test_scan_in"]), key=lambda net: int(re.search(r"\[(\d+)\]", net).group(1)))
    if not inputs or inputs == ["test_scan_in"]:
        sys.exit("scan_chains: %s has no test_scan_in bus" % args.top)
    rows = []
    on_chains = set()
    table = []
    for index, port in enumerate(inputs):
        entries = []
        path, phases, inversion, end = trace(top, port, blocks, entries)
        expected = "test_scan_out[%d]" % index
        if end != expected:
            failures.append("chain %d: %s ends at %s after %d flops" % (index, port, end, len(path)))
            rows.append((index, len(path), inversion, False))
        else:
            rows.append((index, len(path), inversion, True))
        table += [(index, position, phase, flop) for position, (flop, phase) in enumerate(zip(path, phases))]
        for flop in path:
            if flop in on_chains:
                failures.append("chain %d: %s is on two chains" % (index, "/".join(flop) if isinstance(flop, tuple) else flop))
            on_chains.add(flop)
        local = sum(1 for flop in path if not isinstance(flop, tuple))
        through = "  through %s" % " ".join(entries) if entries else ""
        print("chain %2d  %s -> %s  flops %5d (own %5d, blocks %5d)  parity %d%s" % (
            index, port, end, len(path), local, len(path) - local, inversion, through))

    # Scan and test enables
    enables = check_enables(top, modules, failures)
    for name in sorted(netlists):
        if name != args.top:
            enables += check_enables(netlists[name], modules, failures, name + ": ")
    print("%d scan and test enable pins checked" % enables)

    # Flops left off every chain
    def registers(module):
        found = []
        for master, name, pins in module.instances:
            if master in modules:
                found += [(name, flop) for flop in registers(modules[master])]
            elif SEQUENTIAL.match(master):
                found.append(name)
        return found

    flops = registers(top.module)
    off_chain = ["/".join(flop) if isinstance(flop, tuple) else flop for flop in flops if flop not in on_chains]
    print("%d of %d flops on chains" % (len(flops) - len(off_chain), len(flops)))
    if off_chain:
        failures.append("%d flops on no chain, such as %s" % (len(off_chain), ", ".join(off_chain[:4])))

    with open(args.chains, "w") as handle:
        for index, length, inversion, traced in rows:
            handle.write("%d %d %d %d\n" % (index, length, inversion, int(traced)))

    # Flop table and capture probes, in chain order
    if args.flops:
        with open(args.flops, "w") as handle:
            for number, (index, position, phase, flop) in enumerate(table):
                name = "/".join(flop) if isinstance(flop, tuple) else flop
                handle.write("%d %d %d %d %s\n" % (number, index, position, phase, name))
    if args.probes:
        # The capture check reads a high clock pin after the edge as a rising edge, which holds
        # only for flops that trigger on the rising edge of a clock that is not inverted. Inside a
        # block the walk stops at the block's clock pin.
        for index, position, phase, flop in table:
            if isinstance(flop, tuple):
                instance, name = flop
                netlist = netlists[top.masters[instance]]
            else:
                name = flop
                netlist = top
            master = netlist.masters[name]
            if not master.startswith("SDFH"):
                failures.append("capture probes: %s is a %s, not a rising-edge scan flop" % (name, master))
            elif clock_inverted(netlist, netlist.connections[name].get("CLK")):
                failures.append("capture probes: the clock of %s is inverted" % name)
        write_probes(args.probes, [flop for index, position, phase, flop in table])

    for failure in failures:
        print("scan_chains: " + failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
