#!/usr/bin/env python3
# ===========================================================================
# prepare.py : formal copies of the correlator and its mutants
# ===========================================================================

import argparse
import pathlib
import re
import subprocess
import sys

GATE = re.compile(
    r"bft_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(\s*clk\s*\)\s*,"
    r"\s*\.enable\s*\((?P<enable>[^;]*?)\)\s*,"
    r"\s*\.scan_en\s*\(\s*scan_en\s*\)\s*,"
    r"\s*\.gclk\s*\(\s*(?P<gclk>\w+)\s*\)\s*\)\s*;",
    re.S,
)

# ---------------------------------------------------------------------------
# Mutant edits
# ---------------------------------------------------------------------------

# Every edit names the exact frozen text that it replaces, so a changed RTL
# stops the run instead of proving a mutant that no longer exists.
MUTANTS = {
    "93": {
        "bft_corr_lane.sv": [
            ("parameter int TAP = 0\n",
             "parameter int TAP = 0,\n  parameter bit MUTANT = 1'b0\n"),
            ("spread_write <= slot_real & (slot_index == 2'd3);",
             "spread_write <= (MUTANT ? 1'b1 : slot_real) & (slot_index == 2'd3);"),
        ],
        "bft_corr_chain.sv": [
            ("parameter int TAPS = 4\n",
             "parameter int TAPS = 4,\n  parameter int MUTANT_LANE = -1\n"),
            ("bft_corr_lane #(.TAP(k)) u_lane",
             "bft_corr_lane_mut #(.TAP(k), .MUTANT(k == MUTANT_LANE)) u_lane"),
        ],
        "bft_corr.sv": [
            ("bft_corr_chain #(.TAPS(TAPS)) u_chain",
             "bft_corr_chain_mut #(.TAPS(TAPS), .MUTANT_LANE(r == 3 ? 0 : -1)) u_chain"),
        ],
    },
    "94": {
        "bft_corr.sv": [
            ("end else if (field_start) begin\n      pairs_held <= field_pairs;",
             "end else if (1'b1) begin\n      pairs_held <= field_pairs;"),
        ],
        "bft_corr_chain.sv": [],
        "bft_corr_lane.sv": [],
    },
    # same line as 94 with the condition held at 0, which reaches drain_last
    "94z": {
        "bft_corr.sv": [
            ("end else if (field_start) begin\n      pairs_held <= field_pairs;",
             "end else if (1'b0) begin\n      pairs_held <= field_pairs;"),
        ],
        "bft_corr_chain.sv": [],
        "bft_corr_lane.sv": [],
    },
}

RENAMES = ["bft_corr_lane", "bft_corr_chain", "bft_corr"]


def fail(message):
    sys.exit(f"prepare: {message}")


# ---------------------------------------------------------------------------
# Clock gates to enables
# ---------------------------------------------------------------------------

# The proof runs on one clock, so a register behind a gate becomes a register
# on clk with the gate's enable. The latch of the cell passes the enable while
# clk is low, so the register takes the enable of its own cycle, which is what
# the enable register does with scan_en at 0.
def ungate(text, name):
    gates = {}
    for match in GATE.finditer(text):
        gates[match["gclk"]] = " ".join(match["enable"].split())
    text = GATE.sub("", text)
    text = re.sub(r"\n[ \t]+\n", "\n\n", text)
    if "bft_clock_gate" in text:
        fail(f"{name}: a clock gate is not in the expected form")
    for gclk, enable in gates.items():
        pattern = f"always_ff @(posedge {gclk}) begin"
        if text.count(pattern) != 1:
            fail(f"{name}: {gclk} does not clock exactly one block")
        text = text.replace(pattern, f"always_ff @(posedge clk) if ({enable}) begin")
        if len(re.findall(rf"\b{gclk}\b", text)) != 1:
            fail(f"{name}: {gclk} is used outside its declaration and block")
    return text, len(gates)


def edit(text, name, changes):
    for old, new in changes:
        if text.count(old) != 1:
            fail(f"{name}: the text to mutate is not found exactly once: {old!r}")
        text = text.replace(old, new)
    return text


def rename(text):
    for module in RENAMES:
        text = re.sub(rf"\b{module}\b(?=\s*(#|\())|(?<=module ){module}\b", f"{module}_mut", text)
    return text


# ---------------------------------------------------------------------------
# Coupled power-up
# ---------------------------------------------------------------------------

# Both copies power up in the same state. The registers and memories are
# listed from the elaborated frozen unit, so none can be missed by hand.
def storage(out):
    listing = out / "storage.txt"
    script = (
        "read_slang --top bft_corr -G TAPS=2 --ignore-timing "
        "bft_corr.sv bft_corr_chain.sv bft_corr_lane.sv; "
        "proc; flatten; opt_clean; memory_collect; "
        f"tee -q -o {listing.name} select -list t:$dff %x:+[Q] t:$dff %d t:$mem_v2 %u"
    )
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-p", script], cwd=out,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"register listing failed: {result.stderr.strip()}")
    names = sorted(line.split("/", 1)[1] for line in listing.read_text().split() if "/" in line)
    if len(names) < 100:
        fail(f"only {len(names)} registers listed")
    return names


def pairing(names, frozen, mutant, prefix="", skip=()):
    lines = []
    for name in names:
        if name.startswith(prefix) and name[len(prefix):] not in skip:
            path = name[len(prefix):]
            lines.append(f"assume ({frozen}.{name} == {mutant}.{path});")
    if not lines:
        fail(f"no register under {prefix}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # frozen units
    total = 0
    for name in ["bft_corr.sv", "bft_corr_chain.sv", "bft_corr_lane.sv", "bft_tapsel.sv"]:
        text, count = ungate((args.rtl / name).read_text(), name)
        total += count
        (args.out / name).write_text(text)

    # mutant copies
    for name, changes in MUTANTS[args.mutant].items():
        text, _ = ungate((args.rtl / name).read_text(), name)
        text = rename(edit(text, name, changes))
        (args.out / name.replace(".sv", "_mut.sv")).write_text(text)

    names = storage(args.out)
    (args.out / "couple_corr.svh").write_text(pairing(names, "u_frozen", "u_mutant"))
    lane = "g_chain[3].u_chain.g_lane[0].u_lane."
    (args.out / "couple_lane.svh").write_text(pairing(names, "u_frozen", "u_mutant", lane))

    # Lane registers that lane_equiv.ys proves equal in every cycle. The
    # mutant lane never reads slot_real, so its copy is removed as unused and
    # is not paired there.
    changed = ("spread_write", "bank", "entry_full", "slot_real", "sum_real")
    (args.out / "equal_lane.svh").write_text(pairing(names, "u_frozen", "u_mutant", lane, changed))

    print(f"prepare: {len(names)} registers and memories coupled at power-up")
    print(f"prepare: mutant {args.mutant}, {total} clock gates made enables, written to {args.out}")


if __name__ == "__main__":
    main()
