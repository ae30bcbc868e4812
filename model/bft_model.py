#!/usr/bin/env python3
# ===========================================================================
# bft_model.py : block-level reference model of bft
# ===========================================================================
"""From the four chains' words of one field to the result packet.

The front end and the SVD arithmetic come from corr.py and svd.py. This file
adds the sorter, the candidate order, the winner and the packet layout of
the interface specification, section 5.1.
"""

import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import corr  # noqa: E402
import svd   # noqa: E402

CANDIDATES = 16
PACKET_BEATS = 19
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


# ---------------------------------------------------------------------------
# Register values
# ---------------------------------------------------------------------------

ID_BASE = 0xBF700000
SWEEPS_RESET = 4
SCALE_RESET = 3
SNR_RESET = svd.SNR_DEFAULT


# ---------------------------------------------------------------------------
# Sorter
# ---------------------------------------------------------------------------

def sort_candidates(matrices):
    """matrices: list of (pair, data, norm). Largest norm first, ties to the lower pair."""
    ranked = sorted(matrices, key=lambda item: (-item[2], item[0]))
    return ranked[:CANDIDATES]


# ---------------------------------------------------------------------------
# Packet
# ---------------------------------------------------------------------------

def packet_words(pair, count, rank, score, sigma, u_words, v_words):
    assert 0 <= pair <= 255 and 1 <= count <= 16 and 0 <= rank <= 15
    assert 0 <= score <= MASK32
    beats = [pair | (count << 8) | (rank << 16) | (score << 32)]
    beats.append((sigma[0] & MASK32) | ((sigma[1] & MASK32) << 32))
    beats.append((sigma[2] & MASK32) | ((sigma[3] & MASK32) << 32))
    beats += list(u_words)
    beats += list(v_words)
    assert len(beats) == PACKET_BEATS
    return [beat & MASK64 for beat in beats]


def unpack_packet(beats):
    """Fields of a packet, for messages and checks."""
    head = beats[0]
    return {
        "pair": head & 0xFF,
        "count": (head >> 8) & 0x1F,
        "rank": (head >> 16) & 0xF,
        "zero": (head >> 20) & 0xFFF,
        "score": head >> 32,
        "sigma": [beats[1] & MASK32, beats[1] >> 32, beats[2] & MASK32, beats[2] >> 32],
        "u_words": beats[3:11],
        "v_words": beats[11:19],
    }


# ---------------------------------------------------------------------------
# Field
# ---------------------------------------------------------------------------

@dataclass
class BlockResult:
    status: str = "done"
    matrices: list = field(default_factory=list)   # (pair, data, norm) in pair order
    taps_chosen: list = field(default_factory=list)
    candidates: list = field(default_factory=list)  # (pair, data, norm) in rank order
    results: list = field(default_factory=list)     # svd results in rank order
    winner_rank: int = -1
    packet: list = field(default_factory=list)


def refine(candidates, sweeps, snr):
    """Candidates in rank order to (svd results, winner rank, packet)."""
    matrices = [svd.matrix_from_bits(data) for _, data, _ in candidates]
    results, best = svd.refine(matrices, sweeps=sweeps, snr=snr)
    chosen = results[best]
    packet = packet_words(candidates[best][0], len(candidates), best, chosen["score"],
                          chosen["sigma"], chosen["u_words"], chosen["v_words"])
    return results, best, packet


def run_field(chains, delay, pairs, taps, scale, sweeps, snr):
    """chains: four lists of 64-bit words that the chains deliver after the report."""
    front = corr.correlate_field(chains, delay, pairs, taps=taps, scale=scale)
    out = BlockResult(status=front.status, matrices=list(front.matrices),
                      taps_chosen=list(front.taps_chosen))
    if front.status != "done":
        return out
    out.candidates = sort_candidates(out.matrices)
    out.results, out.winner_rank, out.packet = refine(out.candidates, sweeps, snr)
    return out


# ---------------------------------------------------------------------------
# Field timing helpers
# ---------------------------------------------------------------------------

def field_words(delay, pairs, taps):
    """Words a chain must deliver for the field to end."""
    last = corr.subfield_end(delay, taps, taps - 1, pairs - 1)
    return corr.last_word(last) + 1


def skew_limit(taps):
    """Largest tolerated skew between chains in samples (correlation spec, 8.2)."""
    return 456 - 16 * taps - 4 * ((taps + 2) // 4)


def entry_words(data):
    """The 16 32-bit entries of a 512-bit matrix, as HDATA returns them."""
    return [(data >> (32 * e)) & MASK32 for e in range(16)]
