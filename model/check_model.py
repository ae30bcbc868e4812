#!/usr/bin/env python3
# ===========================================================================
# check_model.py : block model against the specification
# ===========================================================================
"""Checks the front-end and SVD models, the sorter and the packet.

Exits 1 on the first group with a failure. With --wrong the channel check
compares against the transposed matrix, which must fail.
"""

import argparse
import sys

import numpy as np

import bft_model
import corr
import svd

GOLAY_HEX = "6af365fc950c65fc950c9a03950c65fc"
FULL_SCALE = 8191


# ---------------------------------------------------------------------------
# Training field, written out again from the specification
# ---------------------------------------------------------------------------

def golay_a():
    delays = [1, 8, 2, 4, 16, 32, 64]
    weights = [-1, -1, -1, -1, 1, -1, -1]
    a = np.array([1])
    b = np.array([1])
    for delay, weight in zip(delays, weights):
        a_ext = np.concatenate([a, np.zeros(delay, int)])
        b_ext = np.concatenate([np.zeros(delay, int), b])
        a, b = weight * a_ext + b_ext, weight * a_ext - b_ext
    return a


def hadamard(t, s):
    return -1 if bin(t & s).count("1") % 2 else 1


def field_words(matrices, delay, offset, length):
    """Noise-free chains for integer channel matrices, main path at delay + offset."""
    chips = golay_a()
    samples = np.zeros((4, length), complex)
    for m, h in enumerate(matrices):
        for s in range(4):
            cover = np.array([hadamard(t, s) for t in range(4)])
            start = delay + offset + 512 * m + 128 * s
            samples[:, start:start + 128] += np.outer(h @ cover, chips)
    words = []
    for r in range(4):
        chain = []
        for w in range(length // 4):
            group = [(int(samples[r, 4 * w + j].real), int(samples[r, 4 * w + j].imag)) for j in range(4)]
            chain.append(corr.pack_word(group))
        words.append(chain)
    return words


def unpack(data):
    return np.array([complex(i, q) for i, q in corr.unpack_matrix(data)]).reshape(4, 4)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def check(self, condition, message):
        self.count += 1
        if not condition:
            self.failures += 1
            print("FAIL", message)

    def group(self, name):
        status = "ok  " if self.failures == 0 else "FAIL"
        print("%s %s (%d checks)" % (status, name, self.count))
        if self.failures:
            sys.exit(1)
        self.count = 0


def check_golay(c):
    chips = golay_a()
    bits = "".join("1" if x < 0 else "0" for x in chips)
    text = "%032x" % int(bits, 2)
    c.check(text == GOLAY_HEX, "Ga128 is %s, the specification gives %s" % (text, GOLAY_HEX))
    c.check(list(chips) == list(__import__("golay").ga128()), "golay.py differs from the recursion")
    c.group("Golay sequence")


def check_channel(c, wrong):
    rng = np.random.default_rng(11)
    pairs = 3
    for taps in range(2, 9):
        for offset in (0, 1):
            matrices = [rng.integers(-15, 16, (4, 4)) + 1j * rng.integers(-15, 16, (4, 4))
                        for _ in range(pairs)]
            delay = 7
            length = 4 * (bft_model.field_words(delay, pairs, taps) + 4)
            words = field_words(matrices, delay, offset, length)
            for scale in (0, 3):
                out = corr.correlate_field(words, delay, pairs, taps=taps, scale=scale)
                c.check(out.status == "done", "TAPS %d: status %s" % (taps, out.status))
                centre = (taps - 1) // 2
                for m, (pair, data, norm) in enumerate(out.matrices):
                    expected = 512 * matrices[m]
                    if wrong:
                        expected = expected.T
                    expected = np.floor(expected.real / 2 ** scale) + 1j * np.floor(expected.imag / 2 ** scale)
                    got = unpack(data)
                    c.check(pair == m, "pair index %d at position %d" % (pair, m))
                    c.check(np.array_equal(got, expected),
                            "TAPS %d scale %d pair %d: matrix is not 512 H >> scale" % (taps, scale, m))
                    energy = int(np.sum(got.real ** 2 + got.imag ** 2))
                    c.check(norm == energy, "TAPS %d pair %d: norm %d, sum of squares %d" % (taps, m, norm, energy))
                    c.check(out.taps_chosen[m] == centre + offset,
                            "TAPS %d offset %d: tap %d chosen" % (taps, offset, out.taps_chosen[m]))
    c.group("known channels give 512 H, scaled, at the main path's tap")

    # saturation at scale 0
    matrices = [np.full((4, 4), 31 + 31j)]
    words = field_words(matrices, 5, 0, 4 * (bft_model.field_words(5, 1, 4) + 4))
    out = corr.correlate_field(words, 5, 1, taps=4, scale=0)
    got = unpack(out.matrices[0][1])
    c.check(np.all(got == FULL_SCALE + 1j * FULL_SCALE), "512 * 31 does not clip to 8191")
    words = [[corr.pack_word([(-128, -128)] * 4)] * len(words[0])] * 4
    out = corr.correlate_field(words, 5, 1, taps=4, scale=0)
    got = unpack(out.matrices[0][1])
    c.check(np.all(np.abs(got.real) <= FULL_SCALE) and np.all(np.abs(got.imag) <= FULL_SCALE),
            "constant -128 input leaves the +/-8191 range")
    c.group("saturation")

    # a chain that stops aborts, one that is merely short stays incomplete
    matrices = [np.eye(4) * 10 for _ in range(3)]
    words = field_words(matrices, 9, 0, 4 * (bft_model.field_words(9, 3, 4) + 140))
    stopped = [list(w) for w in words]
    stopped[2] = stopped[2][:200]
    out = corr.correlate_field(stopped, 9, 3, taps=4, scale=3)
    c.check(out.status == "abort" and len(out.matrices) == 1, "stopped chain: %s with %d matrices"
            % (out.status, len(out.matrices)))
    short = [w[:bft_model.field_words(9, 3, 4) - 1] for w in words]
    out = corr.correlate_field(short, 9, 3, taps=4, scale=3)
    c.check(out.status == "incomplete" and len(out.matrices) == 2, "short field: %s" % out.status)
    c.check(bft_model.skew_limit(4) == 388, "skew limit for TAPS 4 is %d" % bft_model.skew_limit(4))
    c.group("end of field")


def check_svd(c):
    rng = np.random.default_rng(5)
    units = np.array([1, -1, 1j, -1j])
    matrices = [np.full((4, 4), FULL_SCALE * (1 + 1j)), np.zeros((4, 4), complex)]
    for _ in range(20):
        matrices.append(np.outer(rng.choice(units, 4), rng.choice([1, -1], 4)) * FULL_SCALE * (1 + 1j))
    for _ in range(200):
        array = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
        array *= rng.uniform(50, FULL_SCALE) / max(np.abs(array.real).max(), np.abs(array.imag).max())
        matrices.append(np.round(array.real) + 1j * np.round(array.imag))
    worst = 0.0
    for array in matrices:
        entries = [[(int(array[r, k].real), int(array[r, k].imag)) for k in range(4)] for r in range(4)]
        result = svd.decompose(entries, 4)
        sigma = np.sort(np.array(result["sigma"]) / 65536.0)[::-1]
        reference = np.linalg.svd(array, compute_uv=False)
        tolerance = 2.0 ** -11 * reference[0] + 4
        error = np.abs(sigma - reference).max()
        worst = max(worst, error / tolerance)
        c.check(error <= tolerance, "singular values %s, reference %s" % (sigma, reference))
        v = np.array([[complex(*result["v"][r][k]) for k in range(4)] for r in range(4)]) / 2 ** 14
        c.check(np.abs(v.conj().T @ v - np.eye(4)).max() <= 2.0 ** -9, "V is not unitary within 2^-9")
        for j in range(4):
            if result["norms"][j] < 64:
                c.check(all(result["u"][r][j] == (0, 0) for r in range(4)), "U column %d not zero" % j)
    print("     worst singular value error %.2f of the tolerance" % worst)

    zero = svd.decompose([[(0, 0)] * 4 for _ in range(4)], 4)
    c.check(zero["sigma"] == [0, 0, 0, 0], "zero matrix: singular values %s" % zero["sigma"])
    c.check(zero["v"] == [[(1 << 14, 0) if r == k else (0, 0) for k in range(4)] for r in range(4)],
            "zero matrix: V is not the identity")
    full = svd.decompose([[(FULL_SCALE, FULL_SCALE)] * 4 for _ in range(4)], 4)
    c.check(abs(max(full["sigma"]) / 65536.0 - FULL_SCALE * np.sqrt(32)) < 16,
            "full-scale rank one: largest singular value %f" % (max(full["sigma"]) / 65536.0))
    c.check(sorted(full["sigma"])[:3] == [0, 0, 0] or max(sorted(full["sigma"])[:3]) < 8 * 65536,
            "full-scale rank one: small singular values %s" % full["sigma"])
    c.group("SVD against a double-precision SVD (section 12 tolerance)")


def check_sorter_and_packet(c):
    matrices = [(p, p, norm) for p, norm in enumerate([5, 9, 9, 1, 9, 0, 7] + [3] * 14)]
    ranked = bft_model.sort_candidates(matrices)
    c.check(len(ranked) == 16, "sorter keeps %d" % len(ranked))
    c.check([p for p, _, _ in ranked[:5]] == [1, 2, 4, 6, 0], "sorter order %s" % [p for p, _, _ in ranked])
    c.check([p for p, _, _ in ranked[5:]] == list(range(7, 18)), "ties to the lower pair %s"
            % [p for p, _, _ in ranked[5:]])
    c.check(5 not in [p for p, _, _ in ranked] and 3 not in [p for p, _, _ in ranked[:5]],
            "smallest norms not dropped")
    c.check(len(bft_model.sort_candidates(matrices[:3])) == 3, "fewer than 16 pairs")
    c.check(svd.winner([5, 7, 7, 3]) == 1, "winner ties to the lower rank")

    beats = bft_model.packet_words(200, 16, 15, 0x1FFFF, [1, 2, 3, 4], list(range(8)), list(range(8, 16)))
    fields = bft_model.unpack_packet(beats)
    c.check(beats[0] == 200 | (16 << 8) | (15 << 16) | (0x1FFFF << 32), "beat 0 is %x" % beats[0])
    c.check(fields["zero"] == 0 and fields["sigma"] == [1, 2, 3, 4], "beats 1 and 2")
    c.check(beats[3:11] == list(range(8)) and beats[11:] == list(range(8, 16)), "U and V beats")
    c.group("sorter and packet")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong", action="store_true", help="compare against a transposed matrix")
    args = parser.parse_args()
    c = Checker()
    check_golay(c)
    check_channel(c, args.wrong)
    check_svd(c)
    check_sorter_and_packet(c)
    print("all model checks passed")


if __name__ == "__main__":
    main()
