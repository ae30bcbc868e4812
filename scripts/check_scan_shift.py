#!/usr/bin/env python3
# ===========================================================================
# check_scan_shift.py : shift simulation through every scan chain
# ===========================================================================

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

KEY = "scan_shift"
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
STORAGE_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
SCAN_CELL = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
RECORD_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+([01])$")
RECORD_CHAIN = re.compile(r"^#\s*chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops,\s*output parity\s+([01])")
CLOCK_GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUFx\w*|HB\d+xp\d+)_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INVx\w*|CKINVDCx\w*)_ASAP7_75t_\w+$")
INSTANCE_BODY = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
DRIVER_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def item(ok, name, text):
    print(f"{'ok  ' if ok else 'FAIL'} {name:<22} {text}")
    return ok


def finish(ok, figure):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {figure}")
    sys.exit(0 if ok else 1)


def plain(name):
    return name.replace("\\", "")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def read_record(path):
    rows = {}
    summary = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = RECORD_CHAIN.match(line)
        if match:
            summary[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            continue
        if line.startswith("#"):
            continue
        match = RECORD_ROW.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        chain, position = int(match.group(1)), int(match.group(2))
        rows.setdefault(chain, []).append((position, plain(match.group(3)), match.group(4),
                                           int(match.group(5))))
    return rows, summary


def read_connections(text):
    """Pins of every cell instance, the net that drives each net, and the inputs"""
    instances = {}
    drivers = {}
    for match in INSTANCE_BODY.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net).strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in DRIVER_PINS and net:
                drivers.setdefault(net, []).append((name, cell, pin))
    for match in ASSIGN.finditer(text):
        drivers.setdefault(plain(match.group(1)).strip(), []).append(
            ("assign", "assign", plain(match.group(2)).strip()))
    return instances, drivers, set(INPUT.findall(text))


def trace(net, instances, drivers, inputs, through_gates, through_inverters=False):
    """Follows a net back through buffers, and clock gates or pairs of
    inverters if asked, to an input port. Returns the port, or None and the
    reason that it stopped."""
    seen = set()
    inversions = 0
    while net not in inputs:
        if net in seen:
            return None, f"loop at {net}"
        seen.add(net)
        if re.fullmatch(r"\d*'[bh][01xz]+|[01]", net):
            return None, f"tied to {net}"
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, f"net {net or '(unconnected)'} has {len(found)} drivers"
        name, cell, pin = found[0]
        if cell == "assign":
            net = pin
        elif BUFFER_CELL.match(cell) and pin == "Y":
            net = instances[name][1].get("A", "")
        elif through_inverters and INVERTER_CELL.match(cell) and pin == "Y":
            net = instances[name][1].get("A", "")
            inversions += 1
        elif through_gates and CLOCK_GATE_CELL.match(cell) and pin == "GCLK":
            net = instances[name][1].get("CLK", "")
        else:
            return None, f"driven by {cell} {name} pin {pin}"
    if inversions % 2:
        return None, f"{inversions} inverters from port {net}"
    return net, ""


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", help="stitched netlist")
    parser.add_argument("--database", help="stitched layout, written out as a netlist first")
    parser.add_argument("--tool", help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--chains", required=True, help="chain record of the stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="command template with {files}, {top}, {seed}")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not args.netlist and args.database and args.tool and pathlib.Path(args.database).is_file():
        args.netlist = str(work / "stitched.v")
        pathlib.Path(args.netlist).unlink(missing_ok=True)
        print(f"info {'database':<22} {args.database}")
        try:
            with open(work / "netlist.log", "w") as log:
                subprocess.run(shlex.split(args.tool) + [str(pathlib.Path(__file__).with_suffix(".tcl"))],
                               stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                               env=dict(os.environ, SCAN_DB=args.database, SCAN_NETLIST=args.netlist))
        except subprocess.TimeoutExpired:
            item(False, "netlist", f"no netlist written in {args.timeout} s, see {work / 'netlist.log'}")
            finish(False, "netlist not written")
    if not args.netlist:
        item(False, "inputs", f"no netlist, and no database {args.database or ''} to write one from")
        finish(False, "inputs missing")
    for path in [args.netlist, args.chains, args.bench, *args.models]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")
    print(f"info {'netlist':<22} {args.netlist}")
    print(f"info {'chain record':<22} {args.chains}")
    ok = True

    # Chain record
    try:
        rows, summary = read_record(pathlib.Path(args.chains))
    except ValueError as error:
        item(False, "chain record", str(error))
        finish(False, "chain record unreadable")
    chains = []
    for chain in range(args.chain_count):
        entries = sorted(rows.get(chain, []))
        positions = [entry[0] for entry in entries]
        clocks = {entry[2] for entry in entries}
        record_ok = bool(chain in summary and entries and positions == list(range(len(entries)))
                     and len(clocks) == 1 and summary[chain][1] == len(entries)
                     and summary[chain][2] == len(entries) % 2
                     and all(entry[3] == entry[0] % 2 for entry in entries))
        length = len(entries)
        parity = summary[chain][2] if chain in summary else -1
        clock = clocks.pop() if len(clocks) == 1 else "?"
        ok &= item(record_ok, f"record chain {chain}",
                   f"{clock}, {length} flops, parity {parity}"
                   + ("" if record_ok else ", positions, length, clock or parity inconsistent"))
        chains.append((clock, [entry[1] for entry in entries], parity))
    extra = sorted(set(rows) - set(range(args.chain_count)))
    if extra:
        ok &= item(False, "record chains", f"chains {extra} beyond the {args.chain_count} scan ports")
    if not ok:
        finish(False, "chain record inconsistent")

    # Flops of the netlist against the record
    cells = {}
    for match in INSTANCE.finditer(pathlib.Path(args.netlist).read_text()):
        if STORAGE_CELL.match(match.group(1)):
            cells[plain(match.group(2)).strip()] = match.group(1)
    scan_flops = {name for name, cell in cells.items() if SCAN_CELL.match(cell)}
    plain_flops = sorted(set(cells) - scan_flops)
    on_chains = [name for _, names, _ in chains for name in names]
    missing = sorted(scan_flops - set(on_chains))
    unknown = sorted(set(on_chains) - scan_flops)
    repeated = len(on_chains) - len(set(on_chains))
    ok &= item(not plain_flops, "non-scan flops",
               f"{len(plain_flops)} of {len(cells)} flops" + (f", first {plain_flops[0]}" if plain_flops else ""))
    ok &= item(not missing and not unknown and not repeated, "flops on chains",
               f"{len(set(on_chains))} of {len(scan_flops)} scan flops, {len(missing)} on no chain, "
               f"{len(unknown)} not scan flops of the netlist, {repeated} repeated"
               + (f", first missing {missing[0]}" if missing else "")
               + (f", first unknown {unknown[0]}" if unknown else ""))
    if not ok:
        finish(False, f"{len(missing)} flops on no chain, {len(unknown)} unknown")

    # Clock gates: test enable from the scan enable port through buffers
    # and pairs of inverters, which repair puts on the long scan enable
    # net, and the root clock port of each gate for the shift simulation
    instances, drivers, inputs = read_connections(pathlib.Path(args.netlist).read_text())
    gates = sorted(name for name, (cell, _) in instances.items() if CLOCK_GATE_CELL.match(cell))
    gate_roots = []
    bad_enables = []
    bad_clocks = []
    for name in gates:
        cell, pins = instances[name]
        port, reason = trace(pins.get("SE", ""), instances, drivers, inputs, False, True)
        if port != args.scan_enable:
            bad_enables.append(f"{name} ({reason or 'from port ' + port})")
        port, reason = trace(pins.get("CLK", ""), instances, drivers, inputs, True)
        if port is None:
            bad_clocks.append(f"{name} ({reason})")
        gate_roots.append(port)
    ok &= item(bool(gates) and not bad_enables, "gate test enables",
               f"{len(gates) - len(bad_enables)} of {len(gates)} clock gates take {args.scan_enable} "
               f"through buffers and an even number of inverters"
               + (f", first other {bad_enables[0]}" if bad_enables else ""))
    ok &= item(bool(gates) and not bad_clocks, "gate clocks",
               f"{len(gates) - len(bad_clocks)} of {len(gates)} clock gates traced to a clock port"
               + (f", first other {bad_clocks[0]}" if bad_clocks else ""))
    roots = sorted({port for port in gate_roots if port})

    # Chain description for the bench
    max_length = max(len(names) for _, names, _ in chains)
    lines = ["// Generated by scripts/check_scan_shift.py from " + args.chains,
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int MAX_LENGTH = {max_length};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(names)) for _, names, _ in chains) + "};",
             "localparam bit PARITY [CHAINS] = '{" + ", ".join(str(parity) for _, _, parity in chains) + "};",
             "localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{clock}"' for clock, _, _ in chains) + "};"]
    for chain, (_, names, _) in enumerate(chains):
        probes = ",\n    ".join(f"dut.{verilog_name(name)}.QN" for name in reversed(names))
        lines.append(f"wire [{len(names) - 1}:0] chain_{chain}_qn = {{\n    {probes}}};")
    lines.append("function automatic logic flop_qn(input int chain, input int position);")
    lines.append("  case (chain)")
    for chain in range(len(chains)):
        lines.append(f"    {chain}: return chain_{chain}_qn[position];")
    lines.append("    default: return 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")

    # Rising edges of every gated clock and every root clock port, printed
    # at the end of the run
    if gates:
        lines.append(f"wire [{len(gates) - 1}:0] gate_clock = {{\n    "
                     + ",\n    ".join(f"dut.{verilog_name(name)}.GCLK" for name in reversed(gates)) + "};")
    else:
        lines.append("wire [0:0] gate_clock = 1'b0;")
    if roots:
        lines.append(f"wire [{len(roots) - 1}:0] root_clock = {{"
                     + ", ".join(f"dut.{verilog_name(port)}" for port in reversed(roots)) + "};")
    else:
        lines.append("wire [0:0] root_clock = 1'b0;")
    lines += ["int gate_rises [$bits(gate_clock)];",
              "int root_rises [$bits(root_clock)];",
              "logic [$bits(gate_clock) - 1:0] gate_clock_last = 'x;",
              "logic [$bits(root_clock) - 1:0] root_clock_last = 'x;",
              "always @(gate_clock) begin",
              "  for (int gate = 0; gate < $bits(gate_clock); gate++)",
              "    if (gate_clock_last[gate] === 1'b0 && gate_clock[gate] === 1'b1)",
              "      gate_rises[gate]++;",
              "  gate_clock_last = gate_clock;",
              "end",
              "always @(root_clock) begin",
              "  for (int root = 0; root < $bits(root_clock); root++)",
              "    if (root_clock_last[root] === 1'b0 && root_clock[root] === 1'b1)",
              "      root_rises[root]++;",
              "  root_clock_last = root_clock;",
              "end",
              "final begin",
              "  for (int gate = 0; gate < $bits(gate_clock); gate++)",
              "    $display(\"GATE %0d %0d\", gate, gate_rises[gate]);",
              "  for (int root = 0; root < $bits(root_clock); root++)",
              "    $display(\"ROOT %0d %0d\", root, root_rises[root]);",
              "end"]
    (work / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    files = [f"+incdir+{work}", args.bench, args.netlist, *args.models]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Simulation
    command = args.simulate.format(files=work / "files.f", top="tb_scan", seed=args.seed)
    log_path = work / "sim.log"
    print(f"info {'simulation':<22} {command} > {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        item(False, "simulation", f"no end after {args.timeout} s")
        finish(False, "simulation timed out")
    log = log_path.read_text()
    reported = {}
    for line in log.splitlines():
        match = re.match(r"^CHAIN (\d+) (\S+) (\d+) (\d+) (ok|FAIL): (.*)$", line)
        if match:
            reported[int(match.group(1))] = (match.group(5) == "ok", match.group(6))
    for chain, (clock, names, _) in enumerate(chains):
        if chain in reported:
            ok &= item(reported[chain][0], f"chain {chain} {clock}", reported[chain][1])
        else:
            ok &= item(False, f"chain {chain} {clock}", "no result in the simulation log")

    # Every gated clock rises on every rising edge of its root clock
    gate_counts = {int(number): int(count) for number, count in re.findall(r"^GATE (\d+) (\d+)$", log, re.M)}
    root_counts = {int(number): int(count) for number, count in re.findall(r"^ROOT (\d+) (\d+)$", log, re.M)}
    short = []
    for index, (name, port) in enumerate(zip(gates, gate_roots)):
        root_count = root_counts.get(roots.index(port)) if port in roots else None
        count = gate_counts.get(index)
        if count is None or not root_count or count != root_count:
            short.append(f"{name} rose {count if count is not None else 'never reported'}, "
                         f"{port or 'no root'} {root_count if root_count is not None else 'not reported'}")
    root_text = ", ".join(f"{port} {root_counts.get(number, 'not reported')}" for number, port in enumerate(roots))
    ok &= item(bool(gates) and not short, "gates in shift",
               f"{len(gates) - len(short)} of {len(gates)} gated clocks rise on every rising edge of their "
               f"root clock ({root_text or 'no root clock'})" + (f", first other {short[0]}" if short else ""))

    summary_line = [line for line in log.splitlines() if line.startswith("SCAN ")]
    errors = re.findall(r"^(?:ERROR|Error|%Error|\S+:\d+: error:).*$", log, re.M)
    run_ok = bool(result.returncode == 0 and summary_line and summary_line[-1].startswith("SCAN PASS"))
    ok &= item(run_ok, "simulation", f"exit {result.returncode}, "
               + (summary_line[-1] if summary_line else "no summary line, see " + str(log_path))
               + (f", first error: {errors[0][:120]}" if errors and not run_ok else ""))

    failed = sum(1 for chain in range(len(chains)) if not reported.get(chain, (False,))[0])
    flops = sum(len(names) for _, names, _ in chains)
    finish(ok, f"{len(chains) - failed} of {len(chains)} chains, {flops} flops")


if __name__ == "__main__":
    main()
