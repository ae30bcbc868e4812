#!/usr/bin/env python3
# ===========================================================================
# revision_patch.py : patch cones of a metal revision
# ===========================================================================
"""Compare the base's final netlist with the patched RTL's netlist, mapped
onto the spare masters, and write the gates that the revision needs.

Every net of both netlists gets a signature: its value on random words of
the register states, input ports and macro outputs, which both netlists
share by name. A register whose next state has another signature in the
patched netlist is changed, one that the base lacks is new. The cone of
each is walked back from its data pin and cut wherever a patched net has
the signature of a base net, so that the patch reuses the base's logic.
Signatures are no proof: the revision's equivalence check proves the
result."""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist_trace import Graph, TraceError, read_libraries, read_netlist  # noqa: E402

WORD_BITS = 16384
MASK = (1 << WORD_BITS) - 1

# Half of the words give each bus a small value (0 to 15), so that address
# decodes and state encodings near zero are reached as often as the rest.
SMALL_BITS = 4

# A net that is 1 or 0 on nearly every word (a wide decode) would match
# unrelated nets of the same kind, so it is never taken as a cut point.
MIN_MINORITY_BITS = 256


class PatchError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
    unknown = names - set(inputs)
    if unknown:
        raise PatchError(f"function {text!r} names {sorted(unknown)}")
    expression = re.sub(r"\b([01])\b", lambda match: "MASK" if match.group(1) == "1" else "0", expression)
    arguments = ", ".join(inputs)
    return eval(f"lambda {arguments}: ({expression}) & MASK", {"MASK": MASK})  # noqa: S307


class Functions:
    def __init__(self, cells):
        self.cells = cells
        self.cache = {}

    def of(self, master, pin):
        key = (master, pin)
        if key not in self.cache:
            cell = self.cells[master]
            function = cell.pins[pin.split("[")[0]]["function"]
            if not function:
                raise PatchError(f"cell {master} pin {pin} has no function")
            inputs = cell.inputs()
            self.cache[key] = (inputs, compile_function(function, inputs))
        return self.cache[key]


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

class Signatures:
    """Values of every net of one netlist on the shared random words."""

    def __init__(self, graph, functions, words, data_pin, label):
        self.graph = graph
        self.functions = functions
        self.words = words
        self.data_pin = data_pin
        self.label = label
        self.values = {}
        self.registers = {}
        for name, cell in graph.masters.items():
            if cell.kind == "flop":
                self.registers[name] = cell

    def source(self, key):
        if key not in self.words:
            self.words[key] = source_word(self.words, key)
        return self.words[key]

    def net(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            value, missing = self.evaluate(net)
            if missing:
                stack.extend(missing)
                continue
            self.values[net] = value
            stack.pop()
            if len(stack) > 200000:
                raise PatchError(f"{self.label}: combinational loop near {net}")
        return self.values[start]

    def evaluate(self, net):
        graph = self.graph
        if net in graph.ports_in:
            return self.source(("port", graph.ports_in[net])), []
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return self.source(("net", self.label, net)), []
        instance, pin = drivers[0]
        cell = graph.masters[instance]
        if cell.kind == "flop":
            state = self.source(("register", instance))
            function = (cell.pins[pin.split("[")[0]]["function"] or "").replace(" ", "")
            if function in ("IQN", "!IQ", "!(IQ)"):
                return ~state & MASK, []
            if function == "IQ":
                return state, []
            raise PatchError(f"{self.label}: flop {instance} pin {pin} has function {function!r}")
        if cell.kind in ("macro", "clock gate"):
            return self.source(("pin", instance, pin)), []
        inputs, function = self.functions.of(cell.name, pin)
        nets = graph.pins[instance]
        arguments = []
        missing = []
        for name in inputs:
            source = nets.get(name)
            if source is None:
                arguments.append(0)
            elif source in self.values:
                arguments.append(self.values[source])
            else:
                missing.append(source)
        if missing:
            return None, missing
        return function(*arguments), []

    def next_state(self, register):
        net = self.graph.pins[register].get(self.data_pin)
        if net is None:
            raise PatchError(f"{self.label}: register {register} has no {self.data_pin} pin net")
        return self.net(net)


BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def source_word(words, key):
    """Random word of one source. Bits of one bus share the words' split
    into uniform and small values."""
    name = key[-1] if key[0] != "pin" else f"{key[1]}/{key[2]}"
    name = name.lstrip("\\").split("$")[0]
    match = BUS_BIT.match(name)
    if not match:
        return random.getrandbits(WORD_BITS)
    bus = ("bus", key[0], match.group(1))
    bit = int(match.group(2))
    if bus not in words:
        words[bus] = (random.getrandbits(WORD_BITS), [random.getrandbits(WORD_BITS) for _ in range(SMALL_BITS)])
    uniform, small = words[bus]
    value = uniform & random.getrandbits(WORD_BITS)
    if bit < SMALL_BITS:
        value |= ~uniform & small[bit] & MASK
    return value


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def usable(value):
    ones = bin(value).count("1")
    return MIN_MINORITY_BITS <= ones <= WORD_BITS - MIN_MINORITY_BITS


def tcl_word(value):
    """A Tcl word: lists nest, names lose the escape of the netlist."""
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if text.startswith("\\"):
        text = text[1:]
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    if "{" in text or "}" in text:
        raise PatchError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's netlist on the spare masters")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--scan-outputs", nargs="*", default=[],
                        help="output ports that scan stitching drives in the base")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl file with the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    try:
        cells = read_libraries(args.liberty, args.macro_liberty)
        functions = Functions(cells)
        words = {}
        base_graph = Graph(read_netlist(args.base), cells)
        patched_graph = Graph(read_netlist(args.patched), cells)
        base = Signatures(base_graph, functions, words, args.data_pin, "base")
        patched = Signatures(patched_graph, functions, words, args.data_pin, "patched")
        lines = patch(base, patched, args)
    except (PatchError, TraceError) as error:
        sys.exit(f"revision_patch: {error}")

    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/revision_patch.py\n")
        handle.write("\n".join(lines["tcl"]) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines["report"]) + "\n")
    print("\n".join(lines["report"][:12]))


def patch(base, patched, args):
    base_graph = base.graph
    patched_graph = patched.graph
    spare_prefix = args.spare_prefix

    base_registers = {name for name in base.registers if not name.startswith(spare_prefix)}
    patched_registers = set(patched.registers)
    removed = sorted(base_registers - patched_registers)
    if removed:
        raise PatchError(f"{len(removed)} registers of the base are not in the patched netlist, "
                         f"such as {removed[:3]}")
    new = sorted(patched_registers - base_registers)
    changed = []
    for register in sorted(base_registers):
        if base.next_state(register) != patched.next_state(register):
            changed.append(register)
    for register in new:
        patched.next_state(register)

    # Output ports must keep their function: the patch only reaches registers.
    for net, names in patched_graph.ports_out.items():
        for name in names:
            if name.split("[")[0] in args.scan_outputs:
                continue
            base_net = base_graph.find(name)
            if patched.net(net) != base.net(base_net):
                raise PatchError(f"output port {name} changes, which a register patch cannot make")

    # Base nets by signature. Spare cells, clock and constant nets are left out.
    by_signature = defaultdict(list)
    for net in list(base_graph.drivers) + list(base_graph.ports_in):
        drivers = base_graph.drivers.get(net, [])
        if any(instance.startswith(spare_prefix) for instance, _ in drivers):
            continue
        if drivers and base_graph.masters[drivers[0][0]].kind in ("clock gate", "tie"):
            continue
        value = base.net(net)
        if usable(value):
            by_signature[value].append(net)

    # New registers must be clocked straight from a clock port.
    for register in new:
        clock = patched_clock_port(patched_graph, register)
        if clock not in args.clock_ports:
            raise PatchError(f"new register {register} is clocked from {clock!r}, not a free clock port")

    # Cones, walked back from each data pin and cut at base signatures
    gates = {}
    order = []
    net_ids = {}
    sources = {}
    targets = defaultdict(set)

    def source_of(net, target):
        net = skip_buffers(patched_graph, net)
        if net in sources:
            if sources[net][0] == "net":
                mark(net, target)
            return sources[net]
        value = patched.net(net)
        drivers = patched_graph.drivers.get(net, [])
        if value in by_signature:
            sources[net] = ("base", tuple(sorted(by_signature[value])))
            return sources[net]
        if net in patched_graph.ports_in:
            raise PatchError(f"input port {patched_graph.ports_in[net]} has no net of its own in the base")
        if len(drivers) != 1:
            raise PatchError(f"patched net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        cell = patched_graph.masters[instance]
        if cell.kind == "flop":
            if instance not in new:
                raise PatchError(f"register {instance} output {pin} matches no base net")
            sources[net] = ("register", instance, pin)
            return sources[net]
        if cell.kind == "tie":
            level = "1" if patched.net(net) == MASK else "0"
            sources[net] = ("const", level)
            return sources[net]
        if cell.kind in ("macro", "clock gate"):
            raise PatchError(f"patched net {net} comes from {cell.kind} {instance} and matches no base net")
        net_ids[net] = f"n{len(net_ids)}"
        sources[net] = ("net", net_ids[net])
        inputs = {}
        for input_pin in cell.inputs():
            input_net = patched_graph.pins[instance].get(input_pin)
            if input_net is None:
                raise PatchError(f"patched gate {instance} pin {input_pin} is open")
            inputs[input_pin] = source_of(input_net, target)
        output_pins = [name for name in cell.outputs() if patched_graph.pins[instance].get(name)]
        if len(output_pins) != 1:
            raise PatchError(f"patched gate {instance} has {len(output_pins)} connected outputs")
        gates[net] = (instance, cell.name, inputs, output_pins[0])
        order.append(net)
        mark(net, target)
        return sources[net]

    def mark(net, target):
        if target in targets[net]:
            return
        targets[net].add(target)
        instance, master, inputs, output = gates[net]
        for source in inputs.values():
            if source[0] == "net":
                internal = next(key for key, value in net_ids.items() if value == source[1])
                mark(internal, target)

    registers = []
    for register in changed + new:
        data_net = patched_graph.pins[register].get(args.data_pin)
        source = source_of(data_net, register)
        kind = "new" if register in new else "changed"
        registers.append((register, kind, source))

    # Patched gates, once each, in the order that their inputs are made
    tcl = []
    tcl.append("set revision_registers {")
    for register, kind, source in registers:
        master = patched_graph.masters[register].name
        tcl.append("  " + tcl_word([register, kind, master, encode(source)]))
    tcl.append("}")
    tcl.append("set revision_gates {")
    for net in order:
        instance, master, inputs, output = gates[net]
        pins = []
        for pin, source in inputs.items():
            pins.extend([pin, encode(source)])
        tcl.append("  " + tcl_word([net_ids[net], instance, master, output, pins, sorted(targets[net])]))
    tcl.append("}")

    report = [f"revision_patch: {len(changed)} registers changed, {len(new)} new, "
              f"{len(order)} gates, {sum(1 for source in sources.values() if source[0] == 'base')} cut points"]
    for register, kind, source in registers:
        report.append(f"register {kind:8s} {register} <- {describe(source)}")
    counts = defaultdict(int)
    for net in order:
        counts[gates[net][1]] += 1
    for master in sorted(counts):
        report.append(f"gates    {counts[master]:4d} {master}")
    for net in order:
        instance, master, inputs, output = gates[net]
        described = ", ".join(f"{pin}={describe(source)}" for pin, source in inputs.items())
        report.append(f"gate     {net_ids[net]:5s} {master:24s} {described}")
    return {"tcl": tcl, "report": report}


def encode(source):
    if source[0] == "base":
        return ["base", list(source[1])]
    return list(source)


def describe(source):
    if source[0] == "base":
        names = source[1]
        more = f" and {len(names) - 1} copies" if len(names) > 1 else ""
        return f"base net {names[0]}{more}"
    return " ".join(str(item) for item in source)


def skip_buffers(graph, net):
    for _ in range(64):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return net
        instance, _ = drivers[0]
        if graph.masters[instance].kind != "buffer":
            return net
        inputs = graph.inputs_of(instance)
        if len(inputs) != 1:
            return net
        net = inputs[0]
    return net


def patched_clock_port(graph, register):
    cell = graph.masters[register]
    clock_pins = [name for name, pin in cell.pins.items() if "clock" in pin["flags"]]
    if len(clock_pins) != 1:
        raise PatchError(f"register {register} has clock pins {clock_pins}")
    net = skip_buffers(graph, graph.pins[register].get(clock_pins[0]))
    return graph.ports_in.get(net)


if __name__ == "__main__":
    main()
