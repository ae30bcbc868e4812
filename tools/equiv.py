#!/usr/bin/env python3
# ===========================================================================
# equiv.py : equivalence of a block netlist against its RTL
# ===========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def remove_outputs(text, ports):
    """Drop output ports from the top module header, keeping them as wires."""
    header = re.search(r"module\s+\S+\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit("equiv: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"equiv: none of {' '.join(ports)} is a port of the netlist")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        pattern = r"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-outputs", nargs="+", required=True)
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="physical-only cells")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    with open(arguments.design_json) as handle:
        sources = json.load(handle)["files"]
    if not sources:
        sys.exit("equiv: the design lists no RTL files")

    # The checker refuses links in its paths and inputs in its own folder.
    work = os.path.realpath(arguments.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ("job.yaml", "ref.log", "eqcheck.log", "report.json"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)
    libs = [os.path.realpath(path) for path in arguments.libs]

    # Reference from the RTL, scan outputs taken off
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in libs:
        command += ["--lib", library]
    for parameter in arguments.parameter:
        command += ["-G", parameter]
    for port in arguments.scan_outputs:
        command += ["--remove-port", port]
    command += sources
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference failed, see {work}/ref.log")

    # Netlist copy without the scan outputs
    with open(arguments.netlist) as handle:
        netlist = remove_outputs(handle.read(), arguments.scan_outputs)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)

    hints = []
    if arguments.hints:
        shutil.copytree(arguments.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Several clocks leave glitches and crossings to the crossing check, so
    # the control rule is off. Scan enable is held low, as in function.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clocks)}",
        "control_rule: off",
        f"constants: {{{arguments.scan_enable}: 0}}",
        f"hints: {quoted(hints)}",
    ]
    if arguments.ignore_cells:
        job.append(f"ignored_cells: {quoted(arguments.ignore_cells)}")
    job += [
        "report_json: report.json",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    with open(os.path.join(work, "eqcheck.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "eqcheck.log")) as log:
        verdict = [line.rstrip() for line in log if "Verdict" in line]
    print("\n".join(verdict) or f"equiv: no verdict, see {work}/eqcheck.log")
    # Only exit 0 is a proof. 2 means no answer, which fails too.
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
