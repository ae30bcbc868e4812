#!/usr/bin/env python3
# ===========================================================================
# corr.py : bit-exact model of the correlation front end
# ===========================================================================
"""Reference for the FIFO output side, bft_corr and bft_tapsel.

Input is what each receive chain's FIFO delivers after field_start, as a list
of 64-bit words per chain. Output is the list of (pair, matrix, norm) that tap
select gives, with the field's end state.
"""

from dataclasses import dataclass, field

from golay import HADAMARD, ga128

CHIPS = 128
SLOTS = 4
SUBFIELD = CHIPS * SLOTS
CHAINS = 4
TRANSMIT = 4
SAMPLES_PER_WORD = 4
LIMIT = 8191

GA = ga128()


# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_word(word):
    samples = []
    for j in range(SAMPLES_PER_WORD):
        sample = (word >> (16 * j)) & 0xFFFF
        samples.append((signed(sample, 8), signed(sample >> 8, 8)))
    return samples


def pack_word(samples):
    word = 0
    for j, (i_part, q_part) in enumerate(samples):
        word |= ((i_part & 0xFF) | ((q_part & 0xFF) << 8)) << (16 * j)
    return word


def pack_matrix(entries):
    data = 0
    for e, (i_part, q_part) in enumerate(entries):
        data |= ((i_part & 0xFFFF) | ((q_part & 0xFFFF) << 16)) << (32 * e)
    return data


def unpack_matrix(data):
    entries = []
    for e in range(16):
        entry = (data >> (32 * e)) & 0xFFFFFFFF
        entries.append((signed(entry, 16), signed(entry >> 16, 16)))
    return entries


# ---------------------------------------------------------------------------
# Tap window
# ---------------------------------------------------------------------------

def tap_centre(taps):
    return (taps - 1) // 2


def tap_offset(k, taps):
    return k - tap_centre(taps)


def last_word(sample):
    """Index of the word that holds a sample."""
    return sample // SAMPLES_PER_WORD


def subfield_end(delay, taps, k, m):
    return delay + tap_offset(k, taps) + SUBFIELD * m + SUBFIELD - 1


def completed_subfields(words, delay, pairs, taps):
    """Subfields whose last tap has its last sample in a delivered word."""
    count = 0
    while count < pairs and last_word(subfield_end(delay, taps, taps - 1, count)) < words:
        count += 1
    return count


def lane0_finishes(words, delay, pairs, taps):
    """Subfields 0 to pairs (one past the field) finished by tap 0."""
    count = 0
    while count <= pairs and last_word(subfield_end(delay, taps, 0, count)) < words:
        count += 1
    return count


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def correlate_tap(samples, start):
    """X[t] for one chain and tap, exact complex integers (I, Q)."""
    result = []
    slot_sums = []
    for s in range(SLOTS):
        base = start + CHIPS * s
        sum_i = sum(GA[n] * samples[base + n][0] for n in range(CHIPS))
        sum_q = sum(GA[n] * samples[base + n][1] for n in range(CHIPS))
        slot_sums.append((sum_i, sum_q))
    for t in range(TRANSMIT):
        x_i = sum(HADAMARD[t][s] * slot_sums[s][0] for s in range(SLOTS))
        x_q = sum(HADAMARD[t][s] * slot_sums[s][1] for s in range(SLOTS))
        result.append((x_i, x_q))
    return result


def scale_value(value, scale):
    shifted = value >> scale
    return max(-LIMIT, min(LIMIT, shifted))


def choose_tap(raw, scale):
    """raw[k][r][t] = (I, Q). Returns (k, scaled entries by e = 4r + t, energy)."""
    best = None
    for k, tap in enumerate(raw):
        entries = []
        for r in range(CHAINS):
            for t in range(TRANSMIT):
                x_i, x_q = tap[r][t]
                entries.append((scale_value(x_i, scale), scale_value(x_q, scale)))
        energy = sum(i * i + q * q for i, q in entries)
        if best is None or energy > best[2]:
            best = (k, entries, energy)
    return best


# ---------------------------------------------------------------------------
# Field
# ---------------------------------------------------------------------------

@dataclass
class FieldResult:
    matrices: list = field(default_factory=list)
    taps_chosen: list = field(default_factory=list)
    status: str = "done"


def correlate_field(chains, delay, pairs, taps=4, scale=3):
    """chains: four lists of 64-bit words delivered after field_start.

    status is "done" after every subfield, "abort" when a chain finishes
    subfield m + 1 on tap 0 (m + 1 may be the one past the field) while
    another has not finished subfield m, and "incomplete" when neither
    happens, in which case the field stays active until the next field_start.
    """
    assert len(chains) == CHAINS
    assert 2 <= taps <= 8 and 0 <= scale <= 3 and 1 <= pairs <= 256
    assert delay >= tap_centre(taps)

    samples = [[s for word in words for s in unpack_word(word)] for words in chains]
    complete = min(completed_subfields(len(w), delay, pairs, taps) for w in chains)
    ahead = max(lane0_finishes(len(w), delay, pairs, taps) for w in chains)

    result = FieldResult()
    for m in range(complete):
        raw = []
        for k in range(taps):
            start = delay + tap_offset(k, taps) + SUBFIELD * m
            raw.append([correlate_tap(samples[r], start) for r in range(CHAINS)])
        k, entries, energy = choose_tap(raw, scale)
        result.matrices.append((m, pack_matrix(entries), energy))
        result.taps_chosen.append(k)

    if complete == pairs:
        result.status = "done"
    elif ahead >= complete + 2:
        result.status = "abort"
    else:
        result.status = "incomplete"
    return result


# ---------------------------------------------------------------------------
# Skew limit
# ---------------------------------------------------------------------------

def skew_limit(taps):
    """Largest skew in samples that never aborts a field (section 8.2)."""
    largest_lag = (SAMPLES_PER_WORD - 1 + taps - 1) // SAMPLES_PER_WORD
    release = 17 + 4 * taps
    check = 3
    return SAMPLES_PER_WORD * (SUBFIELD // SAMPLES_PER_WORD - largest_lag - release + check)


if __name__ == "__main__":
    import random

    rng = random.Random(1)
    words = [[rng.getrandbits(64) for _ in range(300)] for _ in range(CHAINS)]
    out = correlate_field(words, delay=5, pairs=2, taps=4, scale=3)
    for pair, data, norm in out.matrices:
        print(pair, "%0128x" % data, norm)
    print(out.status, out.taps_chosen)
