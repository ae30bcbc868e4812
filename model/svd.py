# ============================================================================
# svd.py : bit-exact model of the SVD engine and capacity unit
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Formats and constants
# ----------------------------------------------------------------------------

ENTRY_BITS     = 16          # A, V and U parts, two's complement
V_ONE          = 1 << 14     # V and U are Q2.14
COEF_ONE       = 1 << 16     # rotation coefficients are Q0.16
Y_BITS         = 17          # reciprocal square root, Q0.17
SEED_BITS      = 6           # seed index bits per octave
CUBE_BITS      = 20          # seed cube, Q0.20
SKIP_FLOOR     = 1 << 2      # rotation skipped below this inner product
U_FLOOR        = 1 << 6      # squared norm below this gives a zero U column
LOG_BITS       = 6           # log table index bits
LOG_FRACTION   = 10          # score fraction bits
SNR_DEFAULT    = 8
SWEEPS_DEFAULT = 4

PAIR_ORDER = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))

ENTRY_MAX = (1 << (ENTRY_BITS - 1)) - 1
ENTRY_MIN = -(1 << (ENTRY_BITS - 1))


def saturate(value):
    return max(ENTRY_MIN, min(ENTRY_MAX, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------

def seed_entry(octave, index):
    """Seed y0 (Q0.17) and y0 cubed (Q0.20) for one table cell."""
    width = (1 + octave) / (1 << SEED_BITS)
    middle = (1 + octave) + (index + 0.5) * width
    y0 = math.floor((1 << Y_BITS) / math.sqrt(middle) + 0.5)
    cube = (y0 ** 3 + (1 << (3 * Y_BITS - CUBE_BITS - 1))) >> (3 * Y_BITS - CUBE_BITS)
    return y0, cube


SEED_TABLE = [[seed_entry(octave, index) for index in range(1 << SEED_BITS)]
              for octave in (0, 1)]


def rsqrt_mantissa(mantissa):
    """1/sqrt(m) in Q0.17 for a Q2.16 mantissa m in [1, 4)."""
    assert (1 << 16) <= mantissa < (1 << 18)
    octave = mantissa >> 17
    index = (mantissa >> (16 + octave - SEED_BITS)) & ((1 << SEED_BITS) - 1)
    y0, cube = SEED_TABLE[octave][index]
    shift = 16 + CUBE_BITS - Y_BITS + 1
    y1 = (3 * y0 * (1 << (shift - 1)) - mantissa * cube + (1 << (shift - 1))) >> shift
    return min(y1, (1 << Y_BITS) - 1)


def normalize(value):
    """Split value > 0 into (e, m) with value = m * 4**e / 2**16, m in [2**16, 2**18)."""
    assert value > 0
    exponent = (value.bit_length() - 1) >> 1
    if 2 * exponent <= 16:
        mantissa = value << (16 - 2 * exponent)
    else:
        mantissa = value >> (2 * exponent - 16)
    return exponent, mantissa


# ----------------------------------------------------------------------------
# Rotation
# ----------------------------------------------------------------------------

def column_sums(a, p, q):
    alpha = sum(a[r][p][0] ** 2 + a[r][p][1] ** 2 for r in range(4))
    beta = sum(a[r][q][0] ** 2 + a[r][q][1] ** 2 for r in range(4))
    gamma_i = sum(a[r][p][0] * a[r][q][0] + a[r][p][1] * a[r][q][1] for r in range(4))
    gamma_q = sum(a[r][p][0] * a[r][q][1] - a[r][p][1] * a[r][q][0] for r in range(4))
    return alpha, beta, gamma_i, gamma_q


def rotation(alpha, beta, gamma_i, gamma_q):
    """Coefficients (u, s_i, s_q) in Q0.16 with c = 1 - u, or None to skip."""
    if abs(gamma_i) < SKIP_FLOOR and abs(gamma_q) < SKIP_FLOOR:
        return None

    # common scaling
    difference = abs(beta - alpha)
    twice_i = 2 * abs(gamma_i)
    twice_q = 2 * abs(gamma_q)
    top = (difference | twice_i | twice_q).bit_length() - 1
    if top >= 15:
        d, h_i, h_q = (x >> (top - 15) for x in (difference, twice_i, twice_q))
    else:
        d, h_i, h_q = (x << (15 - top) for x in (difference, twice_i, twice_q))
    if h_i == 0 and h_q == 0:
        return None

    # cos 2theta and sin 2theta parts
    exponent, mantissa = normalize(d * d + h_i * h_i + h_q * h_q)
    y = rsqrt_mantissa(mantissa)
    cos2 = (d * y) >> exponent
    sin_i = (h_i * y) >> exponent
    sin_q = (h_q * y) >> exponent

    # c squared and its reciprocal square root
    c2 = min((1 << Y_BITS) + cos2 >> 1, (1 << Y_BITS) - 1)
    k = rsqrt_mantissa(c2 << 1)

    # c, s e
    c = (c2 * k) >> 17
    u = max(COEF_ONE - c, 0)
    s_i = (sin_i * k) >> 18
    s_q = (sin_q * k) >> 18
    if (beta < alpha) != (gamma_i < 0):
        s_i = -s_i
    if (beta < alpha) != (gamma_q < 0):
        s_q = -s_q
    return u, s_i, s_q


def apply_row(row, p, q, u, s_i, s_q):
    p_i, p_q = row[p]
    q_i, q_q = row[q]
    new_p_i = (p_i << 16) - u * p_i - s_i * q_i - s_q * q_q
    new_p_q = (p_q << 16) - u * p_q - s_i * q_q + s_q * q_i
    new_q_i = (q_i << 16) - u * q_i + s_i * p_i - s_q * p_q
    new_q_q = (q_q << 16) - u * q_q + s_i * p_q + s_q * p_i
    row[p] = (saturate(round_shift(new_p_i, 16)), saturate(round_shift(new_p_q, 16)))
    row[q] = (saturate(round_shift(new_q_i, 16)), saturate(round_shift(new_q_q, 16)))


# ----------------------------------------------------------------------------
# Column normalization
# ----------------------------------------------------------------------------

def singular_value(alpha):
    """Singular value in Q16.16 and U scale (coefficient Q0.16, left shift)."""
    if alpha == 0:
        return 0, 0, 0
    exponent, mantissa = normalize(alpha)
    y = rsqrt_mantissa(mantissa)
    sigma = min((mantissa * y) >> (17 - exponent), (1 << 32) - 1)
    if alpha < U_FLOOR:
        return sigma, 0, 0
    if exponent <= 14:
        return sigma, y >> 1, 14 - exponent
    return sigma, y >> (exponent - 13), 0


def scale_entry(value, coefficient, shift):
    return saturate(round_shift((value << shift) * coefficient, 16))


# ----------------------------------------------------------------------------
# One candidate
# ----------------------------------------------------------------------------

def decompose(matrix, sweeps=SWEEPS_DEFAULT, trace=None):
    """matrix[row][col] = (I, Q) within +/-8191.

    Returns a dict with sigma (four Q16.16 words, column order), u and v
    (4x4 lists of (I, Q) in Q2.14), the eight U and V words, the final A
    and the number of skipped rotations. A list given as trace receives
    (p, q, sums, coefficients) for every rotation."""
    assert 1 <= sweeps <= 4
    a = [[tuple(entry) for entry in row] for row in matrix]
    for row in a:
        for i, q in row:
            assert -8191 <= i <= 8191 and -8191 <= q <= 8191
    v = [[(V_ONE, 0) if r == c else (0, 0) for c in range(4)] for r in range(4)]

    skipped = 0
    for _ in range(sweeps):
        for round_pairs in PAIR_ORDER:
            for p, q in round_pairs:
                sums = column_sums(a, p, q)
                coefficients = rotation(*sums)
                if trace is not None:
                    trace.append((p, q, sums, coefficients))
                if coefficients is None:
                    skipped += 1
                    continue
                for r in range(4):
                    apply_row(a[r], p, q, *coefficients)
                for r in range(4):
                    apply_row(v[r], p, q, *coefficients)

    sigma = []
    u = [[None] * 4 for _ in range(4)]
    norms = [sum(a[r][j][0] ** 2 + a[r][j][1] ** 2 for r in range(4)) for j in range(4)]
    for j in range(4):
        value, coefficient, shift = singular_value(norms[j])
        sigma.append(value)
        for r in range(4):
            u[r][j] = (scale_entry(a[r][j][0], coefficient, shift),
                       scale_entry(a[r][j][1], coefficient, shift))

    return {
        "sigma": sigma,
        "norms": norms,
        "u": u,
        "v": v,
        "a": a,
        "u_words": matrix_words(u),
        "v_words": matrix_words(v),
        "skipped": skipped,
    }


def entry_word(entry):
    i, q = entry
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def matrix_words(m):
    """Eight 64-bit words, word w holding entries 2w (low) and 2w+1 (high)."""
    flat = [m[e // 4][e % 4] for e in range(16)]
    return [(entry_word(flat[2 * w + 1]) << 32) | entry_word(flat[2 * w]) for w in range(8)]


def sigma_word(sigma):
    return sum(value << (32 * j) for j, value in enumerate(sigma))


def matrix_from_bits(bits):
    """512-bit matrix store word to matrix[row][col] = (I, Q)."""
    def signed(x):
        return x - (1 << 16) if x & 0x8000 else x
    m = [[None] * 4 for _ in range(4)]
    for e in range(16):
        word = (bits >> (32 * e)) & 0xFFFFFFFF
        m[e // 4][e % 4] = (signed(word & 0xFFFF), signed(word >> 16))
    return m


def matrix_to_bits(m):
    return sum(entry_word(m[e // 4][e % 4]) << (32 * e) for e in range(16))


# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

LOG_TABLE = [math.floor((1 << LOG_FRACTION) * math.log2(1 + (index + 0.5) / (1 << LOG_BITS)) + 0.5)
             for index in range(1 << LOG_BITS)]


def capacity_term(sigma, snr):
    root = sigma >> 8
    power = root * root + (1 << (snr + 16))
    top = power.bit_length() - 1
    index = (power >> (top - LOG_BITS)) & ((1 << LOG_BITS) - 1)
    return ((top - 16 - snr) << LOG_FRACTION) + LOG_TABLE[index]


def score(sigma, snr=SNR_DEFAULT):
    assert 0 <= snr <= 15
    return sum(capacity_term(value, snr) for value in sigma)


def winner(scores):
    """Rank of the highest score, ties to the lower rank."""
    best = 0
    for rank, value in enumerate(scores):
        if value > scores[best]:
            best = rank
    return best


def refine(matrices, sweeps=SWEEPS_DEFAULT, snr=SNR_DEFAULT):
    """All candidates in rank order; returns the results and the winner's rank."""
    results = [decompose(m, sweeps) for m in matrices]
    for result in results:
        result["score"] = score(result["sigma"], snr)
    return results, winner([result["score"] for result in results])


# ----------------------------------------------------------------------------
# Tables for the RTL
# ----------------------------------------------------------------------------

SEED_FILE = "bft_svd_seed.sv"
CAP_FILE = "bft_cap.sv"
LOG_BEGIN = "// log table begin"
LOG_END = "// log table end"


def seed_module_text():
    lines = [
        "// " + "=" * 75,
        "// %s : reciprocal square root seed table" % SEED_FILE,
        "// " + "=" * 75,
        "// Generated by model/svd.py (python3 model/svd.py tables rtl); do not edit.",
        "",
        "module bft_svd_seed (",
        "  input  logic [17:0] mantissa,",
        "  output logic [16:0] seed,",
        "  output logic [19:0] cube",
        ");",
        "",
        "  logic [6:0]  address;",
        "  logic [36:0] entry;",
        "",
        "  assign address = mantissa[17] ? {1'b1, mantissa[16:11]} : {1'b0, mantissa[15:10]};",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for octave in (0, 1):
        for index in range(1 << SEED_BITS):
            y0, cube = SEED_TABLE[octave][index]
            lines.append("      7'd%-3d: entry = {17'd%d, 20'd%d};"
                         % ((octave << SEED_BITS) | index, y0, cube))
    lines += [
        "      default: entry = 37'd0;",
        "    endcase",
        "  end",
        "",
        "  assign seed = entry[36:20];",
        "  assign cube = entry[19:0];",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def log_table_lines(indent="      "):
    return ["%s6'd%-2d: log_value = 10'd%d;" % (indent, index, value)
            for index, value in enumerate(LOG_TABLE)]


def tables(rtl_dir, check):
    """Write or check the seed module and the log table block of bft_cap."""
    import os
    problems = []
    seed_path = os.path.join(rtl_dir, SEED_FILE)
    text = seed_module_text()
    if check:
        if not os.path.exists(seed_path) or open(seed_path).read() != text:
            problems.append(seed_path + " differs from the model")
    else:
        open(seed_path, "w").write(text)

    cap_path = os.path.join(rtl_dir, CAP_FILE)
    cap = open(cap_path).read().split("\n")
    begin = [i for i, line in enumerate(cap) if line.strip() == LOG_BEGIN]
    end = [i for i, line in enumerate(cap) if line.strip() == LOG_END]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        problems.append(cap_path + " has no single log table block")
    else:
        block = log_table_lines()
        if check:
            if cap[begin[0] + 1:end[0]] != block:
                problems.append(cap_path + " log table differs from the model")
        else:
            open(cap_path, "w").write("\n".join(cap[:begin[0] + 1] + block + cap[end[0]:]))
    return problems


if __name__ == "__main__":
    import argparse
    import sys
    parser = argparse.ArgumentParser(description="Tables of the SVD engine and capacity unit")
    parser.add_argument("command", choices=["tables"])
    parser.add_argument("rtl_dir")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    arguments = parser.parse_args()
    found = tables(arguments.rtl_dir, arguments.check)
    for problem in found:
        print("FAIL " + problem)
    sys.exit(1 if found else 0)
