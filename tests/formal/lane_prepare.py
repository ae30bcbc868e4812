#!/usr/bin/env python3
# ===========================================================================
# lane_prepare.py : correlator copies for mutants 96 and 102
# ===========================================================================

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from prepare import edit, fail, ungate  # noqa: E402

# ---------------------------------------------------------------------------
# Mutant edits
# ---------------------------------------------------------------------------

# Each edit names the exact frozen text, so a changed RTL stops the run. The
# mutant lane carries the change behind a parameter, as in prepare.py.
HEADER = ("parameter int TAP = 0\n", "parameter int TAP = 0,\n  parameter bit MUTANT = 1'b0\n")

CHECK = "assign spread_check = spread_active & (spread_step == 2'd0) & (spread_slot == 2'd3);"
COUNT_END = "assign count_end = (count[15:7] == pairs) & (count[6:0] == 7'h7f);"

MUTANTS = {
    # spread_check stuck at 0
    "96": [
        HEADER,
        (CHECK, "assign spread_check = MUTANT ? 1'b0 : (spread_active & (spread_step == 2'd0) & (spread_slot == 2'd3));"),
    ],
    # the pair match of count_end stuck at 0
    "102": [
        HEADER,
        (COUNT_END, "assign count_end = (MUTANT ? 1'b0 : (count[15:7] == pairs)) & (count[6:0] == 7'h7f);"),
    ],
    # Wrong input: spread_check stuck at 1, so the lane reports a collision
    # whenever its entry is full.
    "96_bad": [
        HEADER,
        (CHECK, "assign spread_check = MUTANT ? 1'b1 : (spread_active & (spread_step == 2'd0) & (spread_slot == 2'd3));"),
    ],
    # Wrong input: the lane ends a subfield early, so it never checks its
    # entry at the end of subfield P.
    "102_bad": [
        HEADER,
        (COUNT_END, "assign count_end = (count[15:7] == pairs - (MUTANT ? 9'd1 : 9'd0)) & (count[6:0] == 7'h7f);"),
    ],
}


# Lane registers that the change may leave different from the frozen lane's
CHANGED = {
    "96": {"spread_write", "bank"},
    "102": {"running", "count", "sum_valid", "sum_chip_group", "sum_slot", "sum_real", "slot_valid",
            "slot_first", "slot_last", "slot_index", "slot_real", "slot_sum_i", "slot_sum_q",
            "group_sum_i", "group_sum_q"},
}
ARRAYS = {"bank", "accumulator_i", "accumulator_q"}


# ---------------------------------------------------------------------------
# Lane registers
# ---------------------------------------------------------------------------

# The registers and memories are listed from the elaborated frozen lane, so
# none can be missed by hand.
def registers(out):
    listing = out / "lane_registers.txt"
    script = (
        "read_slang --top bft_corr_lane -G TAP=1 --ignore-timing bft_corr_lane.sv; "
        "proc; flatten; opt_clean; memory_collect; "
        f"tee -q -o {listing.name} select -list t:$dff %x:+[Q] t:$dff %d t:$mem_v2 %u"
    )
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-p", script], cwd=out,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"register listing failed: {result.stderr.strip()}")
    names = sorted(line.split("/", 1)[1] for line in listing.read_text().split() if "/" in line)
    if len(names) < 20:
        fail(f"only {len(names)} lane registers listed")
    return names


def paths(name):
    return [f"{name}[{word}]" for word in range(4)] if name in ARRAYS else [name]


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

    # mutant lane
    text, _ = ungate((args.rtl / "bft_corr_lane.sv").read_text(), "bft_corr_lane.sv")
    text = edit(text, "bft_corr_lane.sv", MUTANTS[args.mutant])
    if text.count("module bft_corr_lane ") != 1:
        fail("bft_corr_lane.sv: module header not found")
    text = text.replace("module bft_corr_lane ", "module bft_corr_lane_mut ")
    (args.out / "bft_corr_lane_mut.sv").write_text(text)

    # power-up coupling, and the registers outside the change held equal
    names = registers(args.out)
    changed = CHANGED[args.mutant.split("_")[0]]
    unknown = changed - set(names)
    if unknown:
        fail(f"changed registers not in the lane: {sorted(unknown)}")
    couple = [f"assume (u_frozen.{path} == u_mutant.{path});" for name in names for path in paths(name)]
    equal = [f"assert (u_frozen.{path} == u_mutant.{path});" for name in names if name not in changed
             for path in paths(name)]
    (args.out / "lane_couple.svh").write_text("\n".join(couple) + "\n")
    (args.out / "lane_equal.svh").write_text("\n".join(equal) + "\n")
    print(f"lane_prepare: {len(names)} lane registers, {len(equal)} held equal")
    print(f"lane_prepare: mutant {args.mutant}, {total} clock gates made enables, written to {args.out}")


if __name__ == "__main__":
    main()
