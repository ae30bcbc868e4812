#!/usr/bin/env python3
# ===========================================================================
# front_fifo_reader.py : sample word data read only with its valid
# ===========================================================================
"""Checks that the FIFO read data reaches exactly one register of the block,
the word window of each correlator chain, whose clock gate opens only with
the FIFO's read valid. Exits with 1 otherwise.

With ``--damage`` it checks a copy with one more reader of the data, which
must fail.
"""

import argparse
import pathlib
import re
import sys

# file, expected lines that name word_data, in order
READERS = {
    "bft.sv": [
        "logic [255:0] word_data;",
        ".rd_data     (word_data[64*chain +: 64]),",
        ".word_data     (word_data),",
    ],
    "bft_corr.sv": [
        "input  logic [255:0] word_data,",
        ".word_data    (word_data[64 * r +: 64]),",
    ],
    "bft_corr_chain.sv": [
        "input  logic [63:0] word_data,",
        "word      <= word_data;",
    ],
}

# lines that tie the valid to the same FIFO and chain, and the gate to it
VALIDS = {
    "bft.sv": [".rd_valid    (word_valid[chain]),", ".word_valid    (word_valid),"],
    "bft_corr.sv": [".word_valid   (word_valid[r]),"],
    "bft_corr_chain.sv": [
        "bft_clock_gate u_window_gate (.clk(clk), .enable(word_valid & active), "
        ".scan_en(scan_en), .gclk(window_gclk));",
        "always_ff @(posedge window_gclk) begin",
    ],
}


def check(rtl, damage):
    problems = []
    for name, expected in READERS.items():
        text = (rtl / name).read_text()
        if damage and name == "bft_corr_chain.sv":
            text = text.replace("  assign field_word", "  assign spare_bit = word_data[0];\n  assign field_word")
        found = [line.strip() for line in text.splitlines() if re.search(r"\bword_data\b", line)]
        if found != expected:
            problems.append(f"{name}: word_data is named in {found}, expected {expected}")
        for line in VALIDS[name]:
            if sum(1 for row in text.splitlines() if row.strip() == line) != 1:
                problems.append(f"{name}: not found once: {line}")
        if name == "bft_corr_chain.sv":
            block = re.search(r"always_ff @\(posedge window_gclk\) begin\n(.*?)\n  end\n", text, re.S)
            if not block or "word      <= word_data;" not in block.group(1):
                problems.append(f"{name}: the word window does not load word_data under window_gclk")
            if len(re.findall(r"\bwindow_gclk\b", text)) != 3:
                problems.append(f"{name}: window_gclk is used outside its gate and block")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--damage", action="store_true")
    args = parser.parse_args()
    problems = check(args.rtl, args.damage)
    for problem in problems:
        print(f"front_fifo_reader: {problem}")
    if problems:
        sys.exit(1)
    print("front_fifo_reader: word_data is read only by the word windows, gated by word_valid")


if __name__ == "__main__":
    main()
