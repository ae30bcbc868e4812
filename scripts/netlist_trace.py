#!/usr/bin/env python3
# ===========================================================================
# netlist_trace.py : port fanout and macro reach in a flat netlist
# ===========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict, deque


class TraceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.kind = "logic"

    def add_pin(self, name):
        return self.pins.setdefault(name, {"direction": None, "function": None, "flags": set()})

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] in ("output", "inout")]


def read_liberty(path, cells, macro):
    bus_types = {}
    stack = []
    cell = pin = bus = None
    in_comment = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_comment or "/*" in line:
                text = ""
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            rest = rest[end + 2:]
                            in_comment = False
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            text += rest
                            rest = ""
                        else:
                            text += rest[:start]
                            rest = rest[start + 2:]
                            in_comment = True
                line = text
            opened = line.count("{")
            closed = line.count("}")
            if opened:
                match = GROUP.match(line)
                kind = match.group(1) if match else ""
                name = match.group(2).strip().strip('"') if match else ""
                if kind == "cell":
                    cell = cells[name] = Cell(name)
                    cell.macro = macro
                elif kind == "type" and cell is None:
                    bus_types[name] = {}
                    bus = ("type", name)
                elif cell is not None and kind == "bus":
                    bus = ("bus", name)
                    pin = cell.add_pin(name)
                    cell.buses[name] = None
                elif cell is not None and kind == "pin":
                    pin = cell.add_pin(name)
                elif cell is not None and kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                stack.extend([kind] * (opened - 1) + [kind])
            elif ":" in line:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if bus and bus[0] == "type" and key in ("bit_from", "bit_to"):
                        bus_types[bus[1]][key] = int(value)
                    elif cell is not None and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pin is not None and key == "direction":
                        pin["direction"] = value
                    elif pin is not None and key == "function":
                        pin["function"] = value
                    elif pin is not None and value == "true" and key in (
                            "clock", "clock_gate_test_pin", "clock_gate_enable_pin",
                            "clock_gate_clock_pin", "clock_gate_out_pin"):
                        pin["flags"].add(key)
                    elif bus and bus[0] == "bus" and key == "bus_type":
                        cell.buses[bus[1]] = value
            for _ in range(closed):
                if not stack:
                    raise TraceError(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "cell":
                    cell = pin = bus = None
                elif kind in ("pin", "bus"):
                    pin = None
                    if kind == "bus":
                        bus = None
                elif kind == "type":
                    bus = None
    if stack:
        raise TraceError(f"{path}: {len(stack)} groups left open")
    return bus_types


def read_libraries(cell_files, macro_files):
    cells = {}
    bus_types = {}
    for path in cell_files:
        bus_types.update(read_liberty(path, cells, macro=False))
    for path in macro_files:
        bus_types.update(read_liberty(path, cells, macro=True))
    for cell in cells.values():
        for name, bus_type in cell.buses.items():
            if bus_type not in bus_types or set(bus_types[bus_type]) != {"bit_from", "bit_to"}:
                raise TraceError(f"cell {cell.name}: bus {name} has no known bit range ({bus_type})")
            cell.buses[name] = (bus_types[bus_type]["bit_from"], bus_types[bus_type]["bit_to"])
        classify(cell)
    return cells


def classify(cell):
    if cell.macro:
        cell.kind = "macro"
    elif cell.clock_gate:
        cell.kind = "clock gate"
    elif cell.sequential:
        cell.kind = "flop"
    else:
        inputs, outputs = cell.inputs(), cell.outputs()
        if not inputs:
            cell.kind = "tie"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (cell.pins[outputs[0]]["function"] or "").replace(" ", "").strip("()")
            if function == inputs[0]:
                cell.kind = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'", "!(" + inputs[0] + ")"):
                cell.kind = "inverter"


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: cannot parse {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            value = match.group()
            if SIMPLE_NAME.match(value[1:]):
                value = value[1:]
            tokens.append(("name", value, position))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def bits(self, name, netlist):
        if name not in netlist.ranges:
            return [name]
        msb, lsb = netlist.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, netlist):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            digits = value.split("'")[1][1:].replace("_", "")
            if value.split("'")[1][0] not in "bB":
                self.fail(f"constant {value} is not binary")
            return [f"'{digit}" for digit in digits]
        if kind != "name":
            self.fail(f"expected a net, found {value!r}")
        self.take()
        if self.peek()[1] != "[":
            return self.bits(value, netlist)
        self.take("[")
        first = int(self.take(kind="number"))
        if self.peek()[1] == ":":
            self.take(":")
            last = int(self.take(kind="number"))
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
        self.take("]")
        return [f"{value}[{first}]"]

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.take(kind="name")
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif value == "assign":
                self.assign(netlist)
            elif kind == "name":
                self.instance(netlist)
            else:
                self.fail(f"unexpected {value!r}")
        if self.peek()[0] != "end":
            self.fail("only one module is read")
        return netlist

    def declaration(self, netlist):
        kind = self.take()
        declared_range = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if declared_range:
                netlist.ranges[name] = declared_range
            if kind == "input":
                netlist.inputs += self.bits(name, netlist)
            elif kind == "output":
                netlist.outputs += self.bits(name, netlist)
            elif kind == "inout":
                self.fail(f"inout port {name} is not traced")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, netlist):
        self.take("assign")
        while True:
            left = self.expression(netlist)
            self.take("=")
            right = self.expression(netlist)
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)}")
            netlist.aliases += list(zip(left, right))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, netlist):
        master = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters of {master} are not read")
        name = self.take(kind="name")
        if name in netlist.instances:
            self.fail(f"instance {name} appears twice")
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} connects by position")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            connections[pin] = self.expression(netlist) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = (master, connections)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).parse()


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.sinks = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = {}
        self.masters = {}
        for name, (master, connections) in netlist.instances.items():
            if master not in cells:
                if connections:
                    raise TraceError(f"instance {name}: cell {master} is in no Liberty file")
                continue
            cell = cells[master]
            self.masters[name] = cell
            nets = {}
            for pin, bits in connections.items():
                for pin_bit, net in zip(self.pin_bits(cell, name, pin, bits), bits):
                    if net.startswith("'"):
                        continue
                    net = self.find(net)
                    nets[pin_bit] = net
                    direction = cell.pins[pin]["direction"]
                    if direction == "input":
                        self.sinks[net].append((name, pin_bit))
                    elif direction in ("output", "inout"):
                        self.drivers[net].append((name, pin_bit))
                    else:
                        raise TraceError(f"instance {name}: pin {pin} has no direction")
            self.pins[name] = nets
        self.ports_in = {self.find(net): net for net in netlist.inputs}
        self.ports_out = defaultdict(list)
        for net in netlist.outputs:
            self.ports_out[self.find(net)].append(net)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        return root

    def pin_bits(self, cell, instance, pin, bits):
        if pin not in cell.pins:
            raise TraceError(f"instance {instance}: cell {cell.name} has no pin {pin}")
        if pin in cell.buses:
            first, last = cell.buses[pin]
            step = -1 if first >= last else 1
            names = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names = [pin]
        if bits and len(bits) != len(names):
            raise TraceError(f"instance {instance}: {len(bits)} nets on pin {pin} of {len(names)} bits")
        return names

    def pin_info(self, instance, pin_bit):
        cell = self.masters[instance]
        return cell, cell.pins[pin_bit.split("[")[0]]

    def outputs_of(self, instance):
        cell = self.masters[instance]
        return [net for pin, net in self.pins[instance].items()
                if cell.pins[pin.split("[")[0]]["direction"] in ("output", "inout")]

    def inputs_of(self, instance):
        cell = self.masters[instance]
        return [net for pin, net in self.pins[instance].items()
                if cell.pins[pin.split("[")[0]]["direction"] == "input"]

    def forward(self, start, through):
        """Sink pins and output ports reached from the start nets through the
        cells whose kind is in through, and the cells passed."""
        seen = set(start)
        queue = deque(start)
        endpoints = []
        passed = set()
        ports = []
        while queue:
            net = queue.popleft()
            ports += self.ports_out.get(net, [])
            for instance, pin in self.sinks.get(net, []):
                cell = self.masters[instance]
                if cell.kind in through:
                    passed.add(instance)
                    for output in self.outputs_of(instance):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                else:
                    endpoints.append((instance, pin))
        return endpoints, Counter(self.masters[instance].kind for instance in passed), ports

    def backward(self, start, through):
        """Driver pins and input ports behind the start net through the cells
        whose kind is in through."""
        seen = {start}
        queue = deque([start])
        endpoints = []
        ports = []
        undriven = []
        while queue:
            net = queue.popleft()
            if net in self.ports_in:
                ports.append(self.ports_in[net])
            elif not self.drivers.get(net):
                undriven.append(net)
            for instance, pin in self.drivers.get(net, []):
                if self.masters[instance].kind in through:
                    for source in self.inputs_of(instance):
                        if source not in seen:
                            seen.add(source)
                            queue.append(source)
                else:
                    endpoints.append((instance, pin))
        return endpoints, ports, undriven


# ---------------------------------------------------------------------------
# Trace and report
# ---------------------------------------------------------------------------

COMBINATIONAL = {"buffer", "inverter", "logic", "tie"}


def pin_kind(graph, instance, pin, scan_enable_pin):
    cell, info = graph.pin_info(instance, pin)
    if cell.kind == "flop":
        return "flop scan enable" if pin == scan_enable_pin else f"flop {pin}"
    if cell.kind == "clock gate":
        if "clock_gate_test_pin" in info["flags"]:
            return "gate test enable"
        if "clock_gate_enable_pin" in info["flags"]:
            return "gate enable"
        return f"gate {pin}"
    if cell.kind == "macro":
        return "macro clock" if "clock" in info["flags"] else "macro pin"
    return f"{cell.kind} {pin}"


def gated_macros(graph, gates):
    """Macro clock pins behind the given clock gates, through combinational
    cells and the clock pins of further gates."""
    start = [net for gate in gates for pin, net in graph.pins[gate].items()
             if "clock_gate_out_pin" in graph.pin_info(gate, pin)[1]["flags"]]
    seen = set(start)
    queue = deque(start)
    reached = set()
    while queue:
        net = queue.popleft()
        for instance, pin in graph.sinks.get(net, []):
            cell, info = graph.pin_info(instance, pin)
            follow = cell.kind in COMBINATIONAL or (cell.kind == "clock gate" and "clock_gate_clock_pin" in info["flags"])
            if cell.kind == "macro" and "clock" in info["flags"]:
                reached.add((instance, pin))
            elif follow:
                for output in graph.outputs_of(instance):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return reached


def table(lines, rows, indent="  "):
    if not rows:
        return
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        lines.append(indent + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def title(lines, text):
    lines += ["", text, "-" * len(text)]


def trace(graph, clock_ports, scan_enable, scan_enable_pin):
    lines = [f"Netlist trace of module {graph.netlist.module}"]
    violations = []
    kinds = Counter(cell.kind for cell in graph.masters.values())
    lines.append("Cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    macros = sorted(name for name, cell in graph.masters.items() if cell.kind == "macro")
    lines.append(f"Macros: {len(macros)}")

    # Direct fanout of each input
    title(lines, "Cell input pins on each input port")
    rows = []
    shapes = Counter()
    unread = []
    for port in graph.netlist.inputs:
        net = graph.find(port)
        sinks = graph.sinks.get(net, [])
        feedthrough = graph.ports_out.get(net, [])
        if not sinks and not feedthrough:
            unread.append(port)
            continue
        masters = Counter(f"{graph.masters[instance].name}/{pin.split('[')[0]}" for instance, pin in sinks)
        text = ", ".join(f"{count} {name}" for name, count in sorted(masters.items()))
        if feedthrough:
            text += ", output " + " ".join(feedthrough)
        rows.append((port, len(sinks), text))
        if port not in clock_ports:
            shapes[(len(sinks), text if len(sinks) == 1 else "")] += 1
    table(lines, [("port", "pins", "cell/pin")] + rows)

    title(lines, "Signal inputs by direct fanout")
    lines.append("  Clock ports are left out, and single loads are grouped by cell.")
    shape_rows = [("inputs", "pins", "cell/pin")]
    for (count, text), ports in sorted(shapes.items(), key=lambda item: (-item[1], item[0])):
        shape_rows.append((ports, count, text if count == 1 else "(see above)"))
    table(lines, shape_rows)

    title(lines, "Unread inputs")
    lines.append("  " + (" ".join(unread) if unread else "none"))

    # Data inputs to macro pins
    title(lines, "Macro pins in the combinational fanout of data inputs")
    data_inputs = [port for port in graph.netlist.inputs if port not in clock_ports and port != scan_enable]
    lines.append(f"  Data inputs traced: {len(data_inputs)} (every input but {' '.join(clock_ports + [scan_enable])})")
    found = 0
    for port in data_inputs:
        endpoints, _, _ = graph.forward([graph.find(port)], COMBINATIONAL)
        for instance, pin in endpoints:
            if graph.masters[instance].kind == "macro":
                lines.append(f"  {port} -> {instance}/{pin}")
                violations.append(f"data input {port} reaches macro pin {instance}/{pin} combinationally")
                found += 1
    if not found:
        lines.append("  none")

    # Outputs from macro pins
    title(lines, "Macro pins in the combinational fanin of outputs")
    found = 0
    undriven = []
    feeding = defaultdict(list)
    for port in graph.netlist.outputs:
        endpoints, ports, floating = graph.backward(graph.find(port), COMBINATIONAL)
        undriven += [f"{port} ({net})" for net in floating]
        for source in ports:
            feeding[source].append(port)
        for instance, pin in endpoints:
            if graph.masters[instance].kind == "macro":
                lines.append(f"  {port} <- {instance}/{pin}")
                violations.append(f"output {port} has macro pin {instance}/{pin} in its combinational fanin")
                found += 1
    lines.append(f"  Outputs traced: {len(graph.netlist.outputs)}")
    if not found:
        lines.append("  none")
    if undriven:
        lines.append("  Undriven nets in the fanin: " + ", ".join(undriven))
    for source, ports in sorted(feeding.items()):
        lines.append(f"  Input {source} is in the combinational fanin of {len(ports)} outputs: {' '.join(ports)}")

    # Scan enable
    if scan_enable:
        if scan_enable not in graph.netlist.inputs:
            raise TraceError(f"scan enable {scan_enable} is no input port")
        start = [graph.find(scan_enable)]

        title(lines, f"Pins reached by {scan_enable} through buffers and inverters")
        endpoints, passed, ports = graph.forward(start, {"buffer", "inverter"})
        counts = Counter(pin_kind(graph, instance, pin, scan_enable_pin) for instance, pin in endpoints)
        others = Counter(f"{graph.masters[instance].name}/{pin}" for instance, pin in endpoints
                         if pin_kind(graph, instance, pin, scan_enable_pin) not in ("flop scan enable", "gate test enable"))
        rows = [("kind", "pins")] + [(kind, count) for kind, count in sorted(counts.items(), key=lambda item: -item[1])]
        rows += [("output port", len(ports))] if ports else []
        table(lines, rows)
        lines.append(f"  Buffers passed: {passed['buffer']}, inverters passed: {passed['inverter']}")
        if others:
            lines.append("  Other pins: " + ", ".join(f"{count} {name}" for name, count in sorted(others.items())))

        title(lines, f"Whole fanout of {scan_enable} through combinational cells")
        endpoints, passed, ports = graph.forward(start, COMBINATIONAL)
        counts = Counter(pin_kind(graph, instance, pin, scan_enable_pin) for instance, pin in endpoints)
        rows = [("kind", "pins")] + [(kind, count) for kind, count in sorted(counts.items(), key=lambda item: -item[1])]
        rows += [("output port", len(ports))]
        rows += [(f"{kind} passed", count) for kind, count in sorted(passed.items())]
        table(lines, rows)
        if ports:
            lines.append("  Output ports: " + " ".join(sorted(ports)))

        title(lines, f"Macro clock pins behind gates whose test enable {scan_enable} reaches")
        gates = sorted({instance for instance, pin in endpoints
                        if pin_kind(graph, instance, pin, scan_enable_pin) == "gate test enable"})
        reached = gated_macros(graph, gates)
        reached_macros = sorted({instance for instance, _ in reached})
        lines.append(f"  Gates: {len(gates)}, macro clock pins: {len(reached)}, "
                     f"macros: {len(reached_macros)} of {len(macros)}")
        table(lines, [(instance, " ".join(sorted(pin for name, pin in reached if name == instance)))
                      for instance in reached_macros])
        missing = [name for name in macros if name not in reached_macros]
        if missing:
            lines.append("  Macros with no gated clock pin: " + " ".join(missing))

    title(lines, "Result")
    lines += [f"  {text}" for text in violations] or ["  no data input reaches a macro pin and no output has one in its fanin"]
    return lines, violations


def main():
    parser = argparse.ArgumentParser(description="Trace input and output ports of a flat netlist through its combinational cells.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--clock-ports", nargs="*", default=[])
    parser.add_argument("--scan-enable", default="")
    parser.add_argument("--flop-scan-enable-pin", default="SE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cells = read_libraries(args.liberty, args.macro_liberty)
        if not cells:
            raise TraceError("no cells in the Liberty files")
        netlist = read_netlist(args.netlist)
        for port in args.clock_ports:
            if port not in netlist.inputs:
                raise TraceError(f"clock port {port} is no input port")
        graph = Graph(netlist, cells)
        if not graph.masters:
            raise TraceError(f"no cells in {args.netlist}")
        lines, violations = trace(graph, args.clock_ports, args.scan_enable, args.flop_scan_enable_pin)
    except (TraceError, OSError, ValueError) as error:
        print(f"netlist_trace: {error}", file=sys.stderr)
        return 2
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for text in violations:
        print(f"netlist_trace: {text}", file=sys.stderr)
    print(f"netlist_trace: {len(graph.masters)} cells, {len(violations)} violations, report {args.out}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
