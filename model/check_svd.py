#!/usr/bin/env python3
# ============================================================================
# check_svd.py : model singular values against a double-precision SVD
# ============================================================================

import argparse
import sys

import numpy as np

import svd

SIGMA_RELATIVE = 2.0 ** -11     # of the largest reference singular value
SIGMA_ABSOLUTE = 4.0            # input LSB
V_TOLERANCE    = 2.0 ** -9      # elements of V^H V - I
FULL_SCALE     = 8191


def to_matrix(array):
    return [[(int(array[r, c].real), int(array[r, c].imag)) for c in range(4)] for r in range(4)]


def quantize(array):
    peak = max(np.abs(array.real).max(), np.abs(array.imag).max(), 1e-30)
    scaled = array * (FULL_SCALE / peak) if peak > FULL_SCALE else array
    out = np.round(scaled.real) + 1j * np.round(scaled.imag)
    return np.clip(out.real, -FULL_SCALE, FULL_SCALE) + 1j * np.clip(out.imag, -FULL_SCALE, FULL_SCALE)


def gaussian(rng, shape):
    return rng.normal(size=shape) + 1j * rng.normal(size=shape)


def full_scale(array):
    peak = max(np.abs(array.real).max(), np.abs(array.imag).max())
    return quantize(array * (FULL_SCALE / peak))


def cases(seed, count):
    """Named corner matrices, then random ones of several kinds."""
    rng = np.random.default_rng(seed)
    named = []
    named.append(("zero", np.zeros((4, 4), complex)))
    named.append(("rank one all +8191", np.full((4, 4), FULL_SCALE * (1 + 1j))))
    named.append(("rank one all -8191", np.full((4, 4), -FULL_SCALE * (1 + 1j))))
    named.append(("rank one real +8191", np.full((4, 4), FULL_SCALE + 0j)))
    units = np.array([1, -1, 1j, -1j])
    for k in range(24):
        x = rng.choice(units, 4)
        y = rng.choice(units, 4)
        base = FULL_SCALE * rng.choice([1 + 1j, 1 - 1j, -1 + 1j, 1 + 0j, 1j])
        named.append(("rank one sign mix %d" % k, np.outer(x, y) * base))
    named.append(("identity", np.eye(4) * FULL_SCALE))
    named.append(("identity complex", np.eye(4) * FULL_SCALE * (1 + 1j) / 2))
    named.append(("one entry", np.eye(4)[:, [2]] @ np.eye(4)[[1], :] * -FULL_SCALE))
    named.append(("one entry small", np.eye(4)[:, [0]] @ np.eye(4)[[3], :] * 5))
    hadamard = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])
    named.append(("hadamard", hadamard * FULL_SCALE))
    named.append(("hadamard complex", hadamard * (FULL_SCALE * (1 - 1j))))
    named.append(("zero column", np.hstack([gaussian(rng, (4, 3)) * 3000, np.zeros((4, 1))])))
    named.append(("zero row", np.vstack([np.zeros((1, 4)), gaussian(rng, (3, 4)) * 3000])))
    named.append(("two equal columns", np.repeat(gaussian(rng, (4, 1)) * 3000, 4, axis=1)))
    for k in range(6):
        named.append(("tiny %d" % k, rng.integers(-3, 4, (4, 4)) + 1j * rng.integers(-3, 4, (4, 4))))
    named.append(("plus minus one", rng.choice([-1, 1], (4, 4)) + 1j * rng.choice([-1, 1], (4, 4))))

    kinds = ("uniform", "full scale", "rank one", "rank two", "rank three", "spread",
             "near identity", "small")
    for k in range(count):
        kind = kinds[k % len(kinds)]
        if kind == "uniform":
            array = rng.integers(-FULL_SCALE, FULL_SCALE + 1, (4, 4)) \
                + 1j * rng.integers(-FULL_SCALE, FULL_SCALE + 1, (4, 4))
        elif kind == "full scale":
            array = full_scale(gaussian(rng, (4, 4)))
        elif kind.startswith("rank"):
            rank = {"rank one": 1, "rank two": 2, "rank three": 3}[kind]
            array = full_scale(gaussian(rng, (4, rank)) @ gaussian(rng, (rank, 4)))
        elif kind == "spread":
            left, _ = np.linalg.qr(gaussian(rng, (4, 4)))
            right, _ = np.linalg.qr(gaussian(rng, (4, 4)))
            values = 10.0 ** rng.uniform(0, 4.4, 4)
            array = quantize(left @ np.diag(values) @ right.conj().T)
        elif kind == "near identity":
            array = quantize(np.eye(4) * 6000 + gaussian(rng, (4, 4)) * 40)
        else:
            array = quantize(gaussian(rng, (4, 4)) * 10.0 ** rng.uniform(0.3, 2.5))
        named.append(("%s %d" % (kind, k), array))
    return [(name, quantize(array)) for name, array in named]


def compare(name, array, result):
    """Failure messages for one matrix, empty when it passes."""
    failures = []
    reference = np.linalg.svd(array, compute_uv=False)
    got = np.sort(np.array(result["sigma"], dtype=float) / 65536.0)[::-1]
    limit = SIGMA_RELATIVE * reference[0] + SIGMA_ABSOLUTE
    error = np.abs(got - reference)
    if error.max() > limit:
        failures.append("%s: sigma %s against %s, error %.3f over %.3f"
                        % (name, np.round(got, 3), np.round(reference, 3), error.max(), limit))

    v = np.array([[complex(*e) for e in row] for row in result["v"]]) / svd.V_ONE
    gram = v.conj().T @ v - np.eye(4)
    if np.abs(gram).max() > V_TOLERANCE:
        failures.append("%s: V^H V differs from I by %.2e" % (name, np.abs(gram).max()))
    return failures, error.max() / max(limit, 1e-30)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--perturb", type=int, default=None, metavar="CASE",
                        help="add 1/64 of the largest singular value to one result first")
    arguments = parser.parse_args()

    failures = []
    worst = (0.0, "")
    all_cases = cases(arguments.seed, arguments.count)
    for number, (name, array) in enumerate(all_cases):
        result = svd.decompose(to_matrix(array), svd.SWEEPS_DEFAULT)
        if arguments.perturb == number:
            result["sigma"][0] += max(result["sigma"]) // 64 + (SIGMA_ABSOLUTE + 1) * 65536
        messages, ratio = compare(name, array, result)
        failures += messages
        if ratio > worst[0]:
            worst = (ratio, name)

    print("%d matrices, worst sigma error at %.2f of the tolerance (%s)"
          % (len(all_cases), worst[0], worst[1]))
    for message in failures:
        print("FAIL " + message)
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
