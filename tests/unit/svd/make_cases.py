#!/usr/bin/env python3
# ============================================================================
# make_cases.py : unit bench inputs and model results for bft_svd
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import check_svd  # noqa: E402
import svd        # noqa: E402

# refinements: candidate count, sweeps, snr, stall mode (0 none, 1 random, 2 long)
REFINEMENTS = [
    (16, 4, 8, 0),
    (1, 4, 8, 0),
    (3, 2, 3, 1),
    (16, 1, 15, 2),
    (7, 3, 0, 1),
    (2, 4, 8, 0),
    (16, 4, 8, 1),
    (0, 4, 8, 0),
    (16, 1, 8, 0),
    (16, 2, 8, 0),
    (16, 3, 5, 0),
]

SLOTS = 18        # stimulus words of one refinement
RESULTS = 16      # expected words of one refinement


def hex_word(value, bits):
    return "%0*x" % (bits // 4, value)


def matrices():
    """Named matrices of the model check, R1 cases first."""
    every = dict(check_svd.cases(11, 64))
    first = ["rank one all +8191", "zero", "rank one all -8191", "rank one real +8191",
             "identity", "hadamard complex", "zero column", "two equal columns",
             "one entry small", "tiny 0", "plus minus one"]
    first += ["rank one sign mix %d" % k for k in range(8)]
    rest = [name for name in every if name not in first]
    return [(name, check_svd.to_matrix(every[name])) for name in first + rest]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected singular value, so the bench must fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    pool = matrices()
    rng = random.Random(5)
    stimulus, sigma_lines, u_lines, v_lines, win_lines, names = [], [], [], [], [], []
    used = 0
    for number, (count, sweeps, snr, stall) in enumerate(REFINEMENTS):
        chosen = []
        if number == 5:
            chosen = [pool[0][1], pool[0][1]]
        else:
            for _ in range(count):
                chosen.append(pool[used % len(pool)][1])
                names.append("%d:%s" % (number, pool[used % len(pool)][0]))
                used += 1
        pairs = rng.sample(range(256), 16)

        config = count | (sweeps << 5) | (snr << 8) | (stall << 12)
        pair_bits = sum(pair << (8 * rank) for rank, pair in enumerate(pairs))
        stimulus.append(hex_word(config | (pair_bits << 128), 512))
        for rank in range(16):
            bits = svd.matrix_to_bits(chosen[rank]) if rank < count else 0
            stimulus.append(hex_word(bits, 512))
        stimulus.append(hex_word(0, 512))

        results, best = svd.refine(chosen, sweeps, snr) if count else ([], 0)
        for rank in range(RESULTS):
            if rank < count:
                result = results[rank]
                sigma = svd.sigma_word(result["sigma"])
                if arguments.corrupt and number == 2 and rank == 1:
                    sigma ^= 1 << 40
                u_bits = sum(word << (64 * w) for w, word in enumerate(result["u_words"]))
                v_bits = sum(word << (64 * w) for w, word in enumerate(result["v_words"]))
            else:
                sigma = u_bits = v_bits = 0
            sigma_lines.append(hex_word(sigma, 128))
            u_lines.append(hex_word(u_bits, 512))
            v_lines.append(hex_word(v_bits, 512))
        if count:
            winner = results[best]
            win = best | (pairs[best] << 4) | (winner["score"] << 12) \
                | (svd.sigma_word(winner["sigma"]) << 64)
        else:
            win = 0
        win_lines.append(hex_word(win, 192))

    files = {"stimulus.hex": stimulus, "sigma.hex": sigma_lines, "u.hex": u_lines,
             "v.hex": v_lines, "win.hex": win_lines, "names.txt": names}
    for name, lines in files.items():
        with open(os.path.join(arguments.out_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("%d refinements, %d matrices written to %s"
          % (len(REFINEMENTS), sum(r[0] for r in REFINEMENTS), arguments.out_dir))


if __name__ == "__main__":
    main()
