#!/usr/bin/env python3
# ===========================================================================
# corr_prepare.py : formal copies for the chain mutant proofs
# ===========================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import prepare  # noqa: E402

# ---------------------------------------------------------------------------
# Mutant edits
# ---------------------------------------------------------------------------

# The chain copy takes a parameter, which the miter sets on the one chain
# that it places beside the frozen chain of the draw.
MUTANTS = {
    # chain 2: 'pairs_held <= pairs' loads when start is 0
    "pairs_load": {
        "chain": 2,
        "bft_corr_chain.sv": [
            ("parameter int TAPS = 4\n",
             "parameter int TAPS = 4,\n  parameter bit MUTANT = 1'b0\n"),
            ("      if (start) begin\n        pairs_held <= pairs;",
             "      if (MUTANT ? !start : start) begin\n        pairs_held <= pairs;"),
        ],
    },
    # the same line with the condition held at 0, which reaches the outputs
    "pairs_load_bad": {
        "chain": 2,
        "bft_corr_chain.sv": [
            ("parameter int TAPS = 4\n",
             "parameter int TAPS = 4,\n  parameter bit MUTANT = 1'b0\n"),
            ("      if (start) begin\n        pairs_held <= pairs;",
             "      if (MUTANT ? 1'b0 : start) begin\n        pairs_held <= pairs;"),
        ],
    },
}

# Register words of the unpacked arrays in a lane.
ARRAYS = {"bank": 4, "accumulator_i": 4, "accumulator_q": 4}


def equalities(names, prefix, skip):
    lines = []
    for name in names:
        if not name.startswith(prefix) or name[len(prefix):] in skip:
            continue
        path = name[len(prefix):]
        leaf = path.rsplit(".", 1)[-1]
        words = [f"{path}[{word}]" for word in range(ARRAYS[leaf])] if leaf in ARRAYS else [path]
        for word in words:
            lines.append(f"assert (u_frozen.{prefix}{word} == u_mutant.{word});")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    mutant = MUTANTS[args.mutant]

    # frozen units
    for name in ["bft_corr.sv", "bft_corr_chain.sv", "bft_corr_lane.sv"]:
        text, _ = prepare.ungate((args.rtl / name).read_text(), name)
        (args.out / name).write_text(text)

    # mutant copies
    chain = mutant["chain"]
    edits = {
        "bft_corr_chain.sv": mutant["bft_corr_chain.sv"],
        "bft_corr_lane.sv": [],
    }
    for name, changes in edits.items():
        text, _ = prepare.ungate((args.rtl / name).read_text(), name)
        text = prepare.rename(prepare.edit(text, name, changes))
        (args.out / name.replace(".sv", "_mut.sv")).write_text(text)

    # The mutant chain sits beside the frozen one and powers up in its state.
    names = prepare.storage(args.out)
    prefix = f"g_chain[{chain}].u_chain."
    (args.out / "couple_chain.svh").write_text(prepare.pairing(names, "u_frozen", "u_mutant", prefix))

    # Registers that may differ while unused.
    skip = ["pairs_held"] + [f"g_lane[{lane}].u_lane.{leaf}" for lane in range(2) for leaf in ("sum_real", "slot_real")]
    missing = [item for item in skip if prefix + item not in names]
    if missing:
        prepare.fail(f"not among the registers: {missing}")
    (args.out / "equal_chain.svh").write_text(equalities(names, prefix, skip))

    print(f"corr_prepare: {len(names)} registers and memories, {len(skip)} left out of the equalities")
    print(f"corr_prepare: mutant {args.mutant} in chain {chain}, written to {args.out}")


if __name__ == "__main__":
    main()
