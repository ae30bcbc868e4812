#!/usr/bin/env python3
# ===========================================================================
# mutant_equiv.py : sequential equivalence of surviving mutants
# ===========================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------

# Each edit is (file, old text, new text) and must match exactly once. Mutant
# 93 sits in one lane of one chain, so a parameter carries it down to that
# instance alone and every other lane keeps the frozen logic.
MUTANTS = {
    "93": {
        "where": "u_corr.g_chain[3].u_chain.g_lane[0].u_lane.slot_real stuck at 1 "
                 "in the logic of spread_write (rtl/bft_corr_lane.sv:221)",
        "edits": [
            ("bft_corr_lane.sv",
             "  parameter int TAP = 0\n",
             "  parameter int TAP = 0,\n  parameter bit MUTATE = 1'b0\n"),
            ("bft_corr_lane.sv",
             "      spread_write <= slot_real & (slot_index == 2'd3);\n",
             "      spread_write <= (MUTATE | slot_real) & (slot_index == 2'd3);\n"),
            ("bft_corr_chain.sv",
             "  parameter int TAPS = 4\n",
             "  parameter int TAPS = 4,\n  parameter bit MUTATE_LANE0 = 1'b0\n"),
            ("bft_corr_chain.sv",
             "    bft_corr_lane #(.TAP(k)) u_lane (\n",
             "    bft_corr_lane #(.TAP(k), .MUTATE(MUTATE_LANE0 && k == 0)) u_lane (\n"),
            ("bft_corr.sv",
             "    bft_corr_chain #(.TAPS(TAPS)) u_chain (\n",
             "    bft_corr_chain #(.TAPS(TAPS), .MUTATE_LANE0(r == 3)) u_chain (\n"),
        ],
    },
    "94": {
        "where": "u_ctrl.field_start stuck at 1 as the condition of pairs_held "
                 "(rtl/bft_corr.sv:125)",
        "edits": [
            ("bft_corr.sv",
             "    end else if (field_start) begin\n      pairs_held <= field_pairs;\n",
             "    end else if (1'b1) begin\n      pairs_held <= field_pairs;\n"),
        ],
    },
}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def mutate(sources, mutant, target):
    """Copy the RTL into target and apply the mutant's edits."""
    os.makedirs(target, exist_ok=True)
    copies = []
    for source in sources:
        copy = os.path.join(target, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
    for name, old, new in MUTANTS[mutant]["edits"]:
        path = os.path.join(target, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            sys.exit(f"mutant_equiv: mutant {mutant}: the text to edit occurs "
                     f"{text.count(old)} times in {name}")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    return copies


def reference(sources, output, arguments, log_path):
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", output,
               "--findings", output + ".findings"]
    for library in arguments.libs:
        command += ["--lib", os.path.realpath(library)]
    for parameter in arguments.parameter:
        command += ["-G", parameter]
    command += sources
    run(command, log_path, "the reference")


def synthesize(sources, output, stages, arguments, log_path):
    command = ["gatesyn", "--top", arguments.top, "--threads", str(arguments.threads),
               "--registers", "keep", "--same-polarity", "--provable", "--stages", stages,
               "-o", output]
    for library in arguments.libs:
        command += ["--lib", os.path.realpath(library)]
    for parameter in arguments.parameter:
        command += ["-G", parameter]
    command += sources
    run(command, log_path, "synthesis")


def run(command, log_path, what):
    with open(log_path, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"mutant_equiv: {what} failed, see {log_path}")


def prove(folder, golden, mode, arguments, extra):
    """Run one job in folder, whose in/ holds the inputs; return the exit code."""
    job = [
        "input_paths:",
        f"  - ['in/{golden}', 'in/{golden}.boxes']",
        f"  - ['in/netlist.v', 'in/{golden}.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in arguments.libs)}",
        f"mode: {mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clocks)}",
        "control_rule: off",
        f"constants: {{{arguments.scan_enable}: 0}}",
        "hints: ['in/stages']",
    ] + extra + [
        "report_json: report.json",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    with open(os.path.join(folder, "eqcheck.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "eqcheck.log")) as log:
        verdict = [line.rstrip() for line in log if "Verdict" in line]
    print("\n".join(verdict) or f"mutant_equiv: no verdict, see {folder}/eqcheck.log")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equal to the RTL from reset.")
    parser.add_argument("--mutants", nargs="+", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True, help="active-low reset ports")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--mode", default="reset", choices=["reset", "replace"],
                        help="claim against the frozen RTL, after the reset")
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=1800)
    arguments = parser.parse_args()

    with open(arguments.design_json) as handle:
        sources = json.load(handle)["files"]
    if not sources:
        sys.exit("mutant_equiv: the design lists no RTL files")

    # The checker refuses links in its paths and inputs in its own folder.
    root = os.path.realpath(arguments.out)
    golden_dir = os.path.join(root, "golden")
    os.makedirs(golden_dir, exist_ok=True)
    golden = os.path.join(golden_dir, "ref.v")
    reference(sources, golden, arguments, os.path.join(golden_dir, "ref.log"))

    failed = []
    for mutant in arguments.mutants:
        work = os.path.join(root, f"mutant_{mutant}")
        shutil.rmtree(work, ignore_errors=True)
        copies = mutate(sources, mutant, os.path.join(work, "rtl"))
        with open(os.path.join(work, "rtl.diff"), "w") as handle:
            subprocess.run(["diff", "-r", os.path.dirname(os.path.realpath(sources[0])),
                            os.path.join(work, "rtl")], stdout=handle)
        print(f"mutant {mutant}: {MUTANTS[mutant]['where']}")

        # The mutant's netlist, proved against the mutant's own RTL
        own = os.path.join(work, "own")
        os.makedirs(os.path.join(own, "in"))
        synthesize(copies, os.path.join(own, "in", "netlist.v"), os.path.join(own, "in", "stages"),
                   arguments, os.path.join(work, "synth.log"))
        reference(copies, os.path.join(own, "in", "mutant.v"), arguments, os.path.join(work, "ref.log"))
        own_code = prove(own, "mutant.v", "replace", arguments, [])
        print(f"mutant {mutant}: netlist against the mutant's RTL: exit {own_code}")

        # The same netlist against the frozen RTL after a reset held on every
        # domain at once. Under mode reset the registers without a reset power
        # up alike in both designs, as in one chip.
        frozen = os.path.join(work, "frozen")
        shutil.copytree(os.path.join(own, "in"), os.path.join(frozen, "in"))
        for suffix in ("", ".boxes"):
            shutil.copyfile(golden + suffix, os.path.join(frozen, "in", "golden.v" + suffix))
        resets = ", ".join(f"{port}: 0" for port in arguments.resets)
        extra = [f"reset: {{{resets}}}", f"reset_cycles: {arguments.reset_cycles}"]
        if arguments.mode == "reset":
            extra.append("unset_registers: coupled")
        frozen_code = prove(frozen, "golden.v", arguments.mode, arguments, extra)
        label = "from reset" if arguments.mode == "reset" else f"from reset, mode {arguments.mode}"
        print(f"mutant {mutant}: netlist against the frozen RTL {label}: exit {frozen_code}")

        # Only exit 0 is a proof. 2 means no answer, which fails too.
        if own_code or frozen_code:
            failed.append(mutant)

    if failed:
        print(f"mutant_equiv: not proved: {' '.join(failed)}")
        sys.exit(1)
    print(f"mutant_equiv: proved equal to the frozen RTL: {' '.join(arguments.mutants)}")


if __name__ == "__main__":
    main()
