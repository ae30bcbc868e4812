#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : stimulus and expected results for the front-end benches
# ===========================================================================
"""Writes fields.txt (FIFO bench) and skew.txt (direct bench) into OUT_DIR."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from corr import (SUBFIELD, correlate_field, last_word, pack_word,  # noqa: E402
                  skew_limit, subfield_end, tap_centre)
from golay import HADAMARD, ga128  # noqa: E402

GA = ga128()
STATUS = {"done": 0, "abort": 1, "incomplete": 2}

# bench events
EVENT_NONE = 0
EVENT_SAMPLE_RESET = 1
EVENT_RESTART = 2
EVENT_CLOCK_STOP = 3


# ---------------------------------------------------------------------------
# Channel and samples
# ---------------------------------------------------------------------------

def training(pairs):
    chips = []
    for t in range(4):
        row = []
        for _ in range(pairs):
            for s in range(4):
                row.extend(HADAMARD[t][s] * c for c in GA)
        chips.append(row)
    return chips


def receive(rng, delay, pairs, length, gain, paths, strong=None):
    """Samples of the four chains: a random channel over a few paths.

    A path given as strong gets three times the gain, so its tap wins.
    """
    chips = training(pairs)
    span = len(chips[0])
    chains = []
    for _ in range(4):
        taps = {}
        for offset in paths:
            path_gain = gain * (3 if offset == strong else 1)
            for t in range(4):
                taps[(offset, t)] = complex(rng.gauss(0, path_gain), rng.gauss(0, path_gain))
        samples = []
        for i in range(length):
            value = complex(rng.gauss(0, 2), rng.gauss(0, 2))
            for (offset, t), h in taps.items():
                n = i - delay - offset
                if 0 <= n < span:
                    value += h * chips[t][n]
            i_part = max(-128, min(127, round(value.real)))
            q_part = max(-128, min(127, round(value.imag)))
            samples.append((i_part, q_part))
        chains.append(samples)
    return chains


def alternating(rng, length):
    """Every sample the negative of the one before, so all taps tie in energy."""
    chains = []
    for _ in range(4):
        value = (rng.randint(-100, 100), rng.randint(-100, 100))
        chains.append([(value[0] * (-1) ** i, value[1] * (-1) ** i) for i in range(length)])
    return chains


def to_words(samples):
    return [pack_word(samples[i:i + 4]) for i in range(0, len(samples) - 3, 4)]


# ---------------------------------------------------------------------------
# FIFO bench fields
# ---------------------------------------------------------------------------

def input_skew(offsets, gaps):
    """Largest difference in words sent while every chain still sends."""
    times = []
    for offset, chain_gaps in zip(offsets, gaps):
        t = offset
        sent = []
        for gap in chain_gaps:
            t += gap + 1
            sent.append(t)
        times.append(sent)
    end = min(t[-1] for t in times)
    worst = 0
    index = [0, 0, 0, 0]
    for cycle in range(end + 1):
        for r in range(4):
            while index[r] < len(times[r]) and times[r][index[r]] <= cycle:
                index[r] += 1
        worst = max(worst, max(index) - min(index))
    return worst


def field_case(rng, delay, pairs, scale, taps, gain, offsets, gap_rate, source="channel",
               stop=None, cut=None, event=EVENT_NONE, event_cycle=0, skew_words=90):
    delay = max(delay, tap_centre(taps))
    tail = SUBFIELD + 64
    length = delay + 8 + SUBFIELD * pairs + tail
    length -= length % 4
    if source == "channel":
        samples = receive(rng, delay, pairs, length, gain, paths=(-1, 0, 1, 2))
    elif source == "alternate":
        samples = alternating(rng, length)
    else:
        samples = [[(0, 0)] * length for _ in range(4)]
    words = [to_words(s) for s in samples]
    if stop is not None:
        chain, count = stop
        words[chain] = words[chain][:count]
    if cut is not None:
        words = [w[:cut] for w in words]

    while True:
        gaps = [[(rng.randint(1, 3) if rng.random() < gap_rate else 0) for _ in w] for w in words]
        if input_skew(offsets, gaps) <= skew_words:
            break

    result = correlate_field(words, delay, pairs, taps, scale)
    return dict(delay=delay, pairs=pairs, scale=scale, event=event,
                event_cycle=event_cycle, offsets=offsets, words=words, gaps=gaps,
                result=result)


def write_fields(path, cases):
    with open(path, "w") as out:
        out.write("fields %d\n" % len(cases))
        for case in cases:
            out.write("field %d %d %d %d %d\n" % (case["delay"], case["pairs"], case["scale"],
                                                case["event"], case["event_cycle"]))
            for r in range(4):
                out.write("chain %d %d %d\n" % (r, case["offsets"][r], len(case["words"][r])))
                for gap, word in zip(case["gaps"][r], case["words"][r]):
                    out.write("%d %016x\n" % (gap, word))
            result = case["result"]
            out.write("expect %d %d\n" % (STATUS[result.status], len(result.matrices)))
            for pair, data, norm in result.matrices:
                out.write("mat %d %d %0128x\n" % (pair, norm, data))


# ---------------------------------------------------------------------------
# Direct bench: skew limit and latency
# ---------------------------------------------------------------------------

def skew_case(rng, taps, lead_words, strong, pairs=3):
    """Chain 0 leads by lead_words and every chain delivers a word a cycle.

    The delay puts the last tap's first group one word after tap 0's, the
    worst phase for the skew limit.
    """
    centre = tap_centre(taps)
    delay = centre + 4 * rng.randint(2, 20)
    while (((delay - centre + 3) % 4) + taps - 1) // 4 != (taps + 2) // 4:
        delay += 1
    length = delay + 8 + SUBFIELD * (pairs + 1) + 64
    length -= length % 4
    window = [k - centre for k in range(taps)]
    samples = receive(rng, delay, pairs, length, 1.5, paths=window, strong=strong)
    words = [to_words(s) for s in samples]
    result = correlate_field(words, delay, pairs, taps, 3)
    assert result.taps_chosen == [strong + centre] * pairs, result.taps_chosen

    # word cycles: chain 0 from cycle 0, the others from lead_words
    start = [0, lead_words, lead_words, lead_words]
    latency = 18 + 4 * taps
    expected_cycles = []
    for m in range(len(result.matrices)):
        last = last_word(subfield_end(delay, taps, taps - 1, m))
        expected_cycles.append(max(start) + last + latency)
    return dict(taps=taps, delay=delay, pairs=pairs, lead=lead_words, start=start,
                words=words, result=result, cycles=expected_cycles)


def write_skew(path, cases):
    with open(path, "w") as out:
        out.write("cases %d\n" % len(cases))
        for case in cases:
            result = case["result"]
            out.write("case %d %d %d %d\n" % (case["delay"], case["pairs"], case["lead"],
                                            len(case["words"][0])))
            for r in range(4):
                out.write("chain %d %d\n" % (r, case["start"][r]))
                for word in case["words"][r]:
                    out.write("%016x\n" % word)
            out.write("expect %d %d\n" % (STATUS[case["status"]], len(case["expect"])))
            for (pair, data, norm), cycle in zip(case["expect"], case["cycles"]):
                out.write("mat %d %d %d %0128x\n" % (pair, norm, cycle, data))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    rng = random.Random(args.seed)
    taps = args.taps
    centre = tap_centre(taps)

    fields = [
        field_case(rng, centre, 3, 3, taps, 4.0, [0, 0, 0, 0], 0.0),
        field_case(rng, 37, 4, 2, taps, 4.0, [0, 25, 60, 80], 0.03),
        field_case(rng, 1234, 2, 0, taps, 9.0, [40, 0, 10, 5], 0.05),
        field_case(rng, 10, 4, 3, taps, 4.0, [0, 5, 3, 8], 0.02, stop=(1, 200)),
        field_case(rng, 99, 3, 1, taps, 4.0, [3, 0, 2, 1], 0.02,
                   event=EVENT_SAMPLE_RESET, event_cycle=450),
        field_case(rng, 6, 4, 3, taps, 4.0, [0, 2, 4, 6], 0.02, cut=400, event=EVENT_RESTART),
        field_case(rng, 250, 2, 3, taps, 4.0, [12, 0, 30, 7], 0.04),
        field_case(rng, 21, 2, 3, taps, 0.0, [0, 3, 1, 2], 0.02, source="alternate"),
        field_case(rng, 2, 1, 0, taps, 0.0, [2, 0, 1, 0], 0.0, source="zero"),
        field_case(rng, 40, 2, 3, taps, 4.0, [0, 4, 2, 1], 0.02, stop=(2, 200)),
        field_case(rng, 77, 3, 3, taps, 4.0, [0, 0, 0, 0], 0.0,
                   event=EVENT_CLOCK_STOP, event_cycle=500),
    ]
    for case in fields:
        assert case["result"].status in ("done", "abort", "incomplete")
    assert fields[0]["result"].status == "done"
    assert fields[3]["result"].status == "abort"
    assert fields[5]["result"].status == "incomplete"
    assert fields[7]["result"].taps_chosen == [0, 0]
    assert fields[8]["result"].matrices[0][2] == 0
    assert fields[9]["result"].status == "abort"
    assert len(fields[9]["result"].matrices) == 1
    write_fields(os.path.join(args.out_dir, "fields.txt"), fields)

    limit = skew_limit(taps)
    assert limit % 4 == 0
    skews = []
    cases = ((limit // 4, "done", taps - 1), (limit // 4 + 1, "abort", 0), (0, "done", 0))
    for lead, status, strong_tap in cases:
        case = skew_case(rng, taps, lead, strong_tap - centre)
        case["status"] = status
        # one word beyond the limit the first subfield is still in drain when
        # the leading chain finishes the second, so no matrix leaves
        case["expect"] = case["result"].matrices if status == "done" else []
        case["cycles"] = case["cycles"][:len(case["expect"])]
        skews.append(case)
    write_skew(os.path.join(args.out_dir, "skew.txt"), skews)

    for i, case in enumerate(fields):
        r = case["result"]
        print("field %d: d %d P %d scale %d, %s, %d matrices, taps %s"
              % (i, case["delay"], case["pairs"], case["scale"], r.status, len(r.matrices),
                 r.taps_chosen))
    for case in skews:
        print("skew case: TAPS %d d %d lead %d words, taps %s, expect %s"
              % (taps, case["delay"], case["lead"], case["result"].taps_chosen, case["status"]))


if __name__ == "__main__":
    main()
