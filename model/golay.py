#!/usr/bin/env python3
# ===========================================================================
# golay.py : Golay sequence Ga128 of the training subfield
# ===========================================================================
"""Ga128 by the recursion of the correlation specification.

Run as a script, it prints the 128 chips as 32 hexadecimal digits, chip 0 in
the most significant bit of the first digit, and a bit set for a chip of -1.
"""

DELAYS = (1, 8, 2, 4, 16, 32, 64)
WEIGHTS = (-1, -1, -1, -1, +1, -1, -1)

HADAMARD = (
    (+1, +1, +1, +1),
    (+1, -1, +1, -1),
    (+1, +1, -1, -1),
    (+1, -1, -1, +1),
)


def golay_pair():
    a = [1]
    b = [1]
    for delay, weight in zip(DELAYS, WEIGHTS):
        length = len(a) + delay
        a_ext = a + [0] * (length - len(a))
        b_ext = [0] * delay + b
        a = [weight * a_ext[n] + b_ext[n] for n in range(length)]
        b = [weight * a_ext[n] - b_ext[n] for n in range(length)]
    return a, b


def ga128():
    a, _ = golay_pair()
    return a


def chips_hex(chips):
    bits = "".join("1" if c < 0 else "0" for c in chips)
    return "".join("%x" % int(bits[i:i + 4], 2) for i in range(0, len(bits), 4))


def check():
    a, b = golay_pair()
    assert len(a) == 128 and all(c in (-1, 1) for c in a + b)

    # complementary: aperiodic autocorrelations sum to a delta
    for shift in range(1, 128):
        ra = sum(a[n] * a[n + shift] for n in range(128 - shift))
        rb = sum(b[n] * b[n + shift] for n in range(128 - shift))
        assert ra + rb == 0, shift


if __name__ == "__main__":
    check()
    print(chips_hex(ga128()))
