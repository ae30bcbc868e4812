#!/usr/bin/env python3
# ===========================================================================
# apply_sat_bound.py : bound of the apply unit's rotated rows
# ===========================================================================

import argparse
import math
import pathlib
import subprocess
import sys
from fractions import Fraction

ONE = 1 << 16
LOW_MANTISSA = 1 << 16
END_MANTISSA = 1 << 18


def fail(message):
    print("apply_sat_bound: NOT PROVED: %s" % message)
    sys.exit(1)


def signed17(value):
    return value - (1 << 17) if value >> 16 else value


def ceil_sqrt(value):
    """Smallest integer whose square is at least the rational value."""
    root = math.isqrt(math.ceil(value))
    while root * root < value:
        root += 1
    return root


# ---------------------------------------------------------------------------
# Roots of the frozen angle unit
# ---------------------------------------------------------------------------

def read_roots(path):
    roots = {}
    operations = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["root"]:
            mantissa, root = int(fields[2]), int(fields[3])
            if mantissa in roots:
                fail("mantissa %d recorded twice" % mantissa)
            roots[mantissa] = root
        elif fields[:1] == ["end"]:
            operations = int(fields[1])
    if operations is None:
        fail("the root run did not end")
    missing = set(range(LOW_MANTISSA, END_MANTISSA)) - set(roots)
    if missing:
        fail("%d mantissas without a root, the first %d" % (len(missing), min(missing)))
    return roots


# ---------------------------------------------------------------------------
# Coefficient lemma
# ---------------------------------------------------------------------------

def cosine_of_weight(weight):
    # the apply products read the weight as a signed 17-bit value
    return ONE - signed17(weight)


def weight_of_cosine(cosine):
    return 0 if cosine >> 16 else ONE - cosine


def coefficient_bounds(roots):
    # (m + 1) R(m)^2 bounds x y^2 for x below (m + 1) 2^(2 sh - 16). Below
    # 2^16 the root's 17 bits give the bound.
    largest = max((mantissa + 1) * root * root for mantissa, root in roots.items())
    largest = max(largest, LOW_MANTISSA * ((1 << 17) - 1) ** 2)
    norm_square = Fraction(largest, 1 << 16)

    bounds = {}
    for c2 in range(1 << 16, 1 << 17):
        k = roots[2 * c2]
        cosine = (c2 * k) >> 17
        if cosine == 0:
            fail("c2 = %d gives cosine 0, a weight of 2^16 that the products read as -2^16" % c2)
        cos2_least = 2 * c2 - (1 << 17)
        sine_square = max(Fraction(0), norm_square - cos2_least * cos2_least)
        size_square = sine_square * k * k / (1 << 36)
        if size_square >= 1 << 32:
            fail("c2 = %d allows a sine of 2^16 or more, read as negative" % c2)
        bounds[c2] = cosine_of_weight(weight_of_cosine(cosine)) ** 2 + size_square
    return norm_square, bounds


def expected_coefficients(record, roots):
    """The lemma's steps from the scaled sums to the coefficients, with the
    widths of the angle unit. Returns the first step that differs."""
    d, h_i, h_q = record["d"], record["h_i"], record["h_q"]
    x = d * d + h_i * h_i + h_q * h_q
    high = x >= 1 << 32
    mantissa = x >> 16 if high else (x >> 14) & 0x3FFFF
    if record["high"] != high or record["mantissa_13"] != mantissa:
        return "the mantissa of x"
    if mantissa in roots and record["root_16"] != roots[mantissa]:
        return "the root of x"
    shift = 16 if high else 15
    cos2 = (d * record["root_16"]) >> shift
    sines = [(h * record["root_16"]) >> shift for h in (h_i, h_q)]
    if max([cos2] + sines) >= 1 << 18 or [record["sin_i"], record["sin_q"]] != sines:
        return "a sine"
    c2 = min(((1 << 17) + cos2) >> 1, (1 << 17) - 1)
    if record["c2"] != c2 or record["mantissa_20"] != 2 * c2 or record["root_23"] != roots[2 * c2]:
        return "c2 or its root"
    if record["skip"]:
        return None if record["u_p"] == record["u_q"] == 0 and not any(record["s_i"] + record["s_q"]) else "a skip"
    k = record["root_23"]
    if record["u_p"] != weight_of_cosine((c2 * k) >> 17) or record["u_q"] != record["u_p"]:
        return "the weight"
    for sine, negate, copies in zip(sines, (record["negate_i"], record["negate_q"]),
                                    (record["s_i"], record["s_q"])):
        size = (sine * k) >> 18
        if any(copy != ((-size if negate else size) & 0x1FFFF) for copy in copies):
            return "a sine coefficient"
    return None


SAMPLE_FIELDS = ["operation", "norm", "skip", "c2", "sin_i", "sin_q", "u_p", "u_q", "s_i_0", "s_q_3",
                 "s_i_2", "d", "h_i", "h_q", "high", "mantissa_13", "root_16", "mantissa_20", "root_23",
                 "negate_i", "negate_q", "s_q_0"]


def check_sample(path, roots, bounds):
    records = 0
    turned = 0
    largest = Fraction(0)
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] != ["coef"]:
            continue
        if len(fields) != len(SAMPLE_FIELDS) + 1:
            fail("sample line with %d fields: %s" % (len(fields), line))
        record = dict(zip(SAMPLE_FIELDS, map(int, fields[1:])))
        record["s_i"] = [record["s_i_0"], record["s_i_2"]]
        record["s_q"] = [record["s_q_0"], record["s_q_3"]]
        records += 1
        if record["norm"]:
            fail("sample %d: a normalization" % records)
        step = expected_coefficients(record, roots)
        if step:
            fail("sample %d: %s differs from the lemma's steps" % (records, step))
        if record["skip"]:
            continue
        turned += 1
        s_i, s_q = signed17(record["s_i_0"]), signed17(record["s_q_0"])
        size = cosine_of_weight(record["u_p"]) ** 2 + s_i * s_i + s_q * s_q
        if abs(s_i) >= ONE or abs(s_q) >= ONE or size > bounds[record["c2"]]:
            fail("sample %d: c2 %d gives %d, above its bound %.1f"
                 % (records, record["c2"], size, float(bounds[record["c2"]])))
        largest = max(largest, Fraction(size, 1 << 32))
    if turned == 0:
        fail("no rotation in the sample")
    print("sample: %d rotations and %d skipped, every step as in the lemma; largest c^2 + |s|^2 = 1 + %.3g"
          % (turned, records - turned, float(largest - 1)))


# ---------------------------------------------------------------------------
# Row norm across the rotations
# ---------------------------------------------------------------------------

def row_bound(gain, entry, rotations):
    # A rotation multiplies the pair (p, q) of every row by a scaled unitary
    # matrix and rounds its four parts, so a row norm R becomes at most
    # max(1, gain) R + 1. V starts as rows of the identity, 2^14.
    start = max(ceil_sqrt(8 * entry * entry), 1 << 14)
    step = max(Fraction(1), gain)
    bound = Fraction(start)
    for _ in range(rotations - 1):
        bound = step * bound + 1
    return start, math.ceil(bound)


# ---------------------------------------------------------------------------
# Solver query
# ---------------------------------------------------------------------------

# The four sums of the apply unit, with the signs of their terms
SUMS = {
    "p_i": ("-", "-"),
    "p_q": ("-", "+"),
    "q_i": ("+", "-"),
    "q_q": ("+", "+"),
}


def query(name, row_square, coefficient_square, limit):
    terms = ["(* c x0)"]
    for sign, term in zip(SUMS[name], ["(* s_i x1)", "(* s_q x2)"]):
        terms.append(term if sign == "+" else "(- %s)" % term)
    return "\n".join([
        "; %s: c x0 %s s_i x1 %s s_q x2, rounded, above %d" % ((name,) + SUMS[name] + (limit,)),
        "(set-logic QF_NRA)",
        "(declare-const x0 Real) (declare-const x1 Real) (declare-const x2 Real)",
        "(declare-const c Real) (declare-const s_i Real) (declare-const s_q Real)",
        "(assert (<= (+ (* x0 x0) (* x1 x1) (* x2 x2)) %d))" % row_square,
        "(assert (<= (+ (* c c) (* s_i s_i) (* s_q s_q)) %d))" % coefficient_square,
        "(assert (>= (+ %s 32768) %d))" % (" ".join(terms), (limit + 1) << 16),
        "(check-sat)",
    ]) + "\n"


def width_query(name, bits):
    # Any row part and every coefficient the lemma allows: the sum and the
    # sum plus 2^15 of the rounding must not wrap in the unit's 34 bits.
    terms = ["(* x0 (- 65536 u))"]
    for sign, term in zip(SUMS[name], ["(* s_i x1)", "(* s_q x2)"]):
        terms.append(term if sign == "+" else "(- %s)" % term)
    total = "(+ %s)" % " ".join(terms)
    return "\n".join([
        "; %s: the sum wraps in %d bits" % (name, bits),
        "(set-logic QF_NRA)",
        "(declare-const x0 Real) (declare-const x1 Real) (declare-const x2 Real)",
        "(declare-const u Real) (declare-const s_i Real) (declare-const s_q Real)",
        "(assert (<= (- 32768) x0 32767)) (assert (<= (- 32768) x1 32767)) (assert (<= (- 32768) x2 32767))",
        "(assert (<= 0 u 65535)) (assert (<= (- 65535) s_i 65535)) (assert (<= (- 65535) s_q 65535))",
        "(assert (or (< %s (- %d)) (>= (+ %s 32768) %d)))" % (total, 1 << (bits - 1), total, 1 << (bits - 1)),
        "(check-sat)",
    ]) + "\n"


def normalization_query(limit):
    return "\n".join([
        "; normalization: a (2^16 - u), s = 0, rounded, above %d" % limit,
        "(set-logic QF_NRA)",
        "(declare-const a Real) (declare-const u Real)",
        "(assert (<= (- 32768) a 32767))",
        "(assert (<= 0 u 65535))",
        "(assert (>= (+ (* a (- 65536 u)) 32768) %d))" % ((limit + 1) << 16),
        "(check-sat)",
    ]) + "\n"


def solve(folder, name, text, timeout):
    path = pathlib.Path(folder) / ("apply_sat_%s.smt2" % name)
    path.write_text(text)
    try:
        answer = subprocess.run(["z3", "-T:%d" % timeout, str(path)], capture_output=True, text=True,
                                timeout=timeout + 30)
    except (OSError, subprocess.TimeoutExpired) as error:
        return "error (%s)" % error
    lines = answer.stdout.split()
    return lines[0] if lines else "error (%s)" % answer.stderr.strip()


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--roots", required=True)
    parser.add_argument("--sample")
    parser.add_argument("--entry", type=int, default=8191)
    parser.add_argument("--rotations", type=int, default=24)
    parser.add_argument("--limit", type=int, default=32767)
    parser.add_argument("--sum-bits", type=int, default=34)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    roots = read_roots(args.roots)
    lowest = min(roots.values())
    if lowest < 8:
        fail("a root of %d, so a normalization weight can reach 2^16" % lowest)
    print("roots: %d mantissas from 2^16 to 2^18 - 1, roots %d to %d"
          % (len(roots), lowest, max(roots.values())))

    norm_square, bounds = coefficient_bounds(roots)
    worst_c2 = max(bounds, key=bounds.get)
    coefficient_square = math.ceil(bounds[worst_c2])
    gain_square = Fraction(coefficient_square, 1 << 32)
    print("lemma: cos2^2 + sin_i^2 + sin_q^2 below 2^34 (1 + %.3g)" % float(norm_square / (1 << 34) - 1))
    print("lemma: c^2 + s_i^2 + s_q^2 at most %d = 2^32 (1 + %.3g), at c2 = %d"
          % (coefficient_square, float(gain_square - 1), worst_c2))

    if args.sample:
        check_sample(args.sample, roots, bounds)

    # gain bounded above by a rational whose square covers the lemma
    gain = Fraction(math.isqrt(coefficient_square) + 1, 1 << 16)
    start, row = row_bound(gain, args.entry, args.rotations)
    reach = gain * row + Fraction(1, 2)
    print("rows: norm at most %d at the start, %d before rotation %d; a rotated part reaches at most %.1f"
          % (start, row, args.rotations, float(reach)))

    proved = True
    for name in SUMS:
        verdict = solve(args.out, "width_" + name, width_query(name, args.sum_bits), args.timeout)
        print("solver: sum %s wraps in %d bits: %s" % (name, args.sum_bits, verdict))
        proved = proved and verdict == "unsat"
    for name in SUMS:
        verdict = solve(args.out, name, query(name, row * row, coefficient_square, args.limit), args.timeout)
        print("solver: sum %s above %d: %s" % (name, args.limit, verdict))
        proved = proved and verdict == "unsat"
    verdict = solve(args.out, "normalization", normalization_query(args.limit), args.timeout)
    print("solver: normalization above %d: %s" % (args.limit, verdict))
    proved = proved and verdict == "unsat"

    if not proved or reach >= args.limit + 1:
        fail("a sum can wrap or a rotated part exceed %d" % args.limit)
    print("apply_sat_bound: PROVED: no result part above %d" % args.limit)


if __name__ == "__main__":
    main()
