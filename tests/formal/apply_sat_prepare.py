#!/usr/bin/env python3
# ===========================================================================
# apply_sat_prepare.py : SVD unit copies for the apply bound
# ===========================================================================

import argparse
import pathlib
import sys

COPIED = ["bft_svd_angle.sv", "bft_svd_apply.sv", "bft_svd_mult.sv", "bft_svd_seed.sv",
          "bft_svd_square.sv", "bft_svd_seq.sv"]

# The sequencer's own checks assume a driven bench, so its copy ends before
# the checks section.
CHECKS = "  // ==========================================================================\n  // Checks\n"

# Each wrong copy names the exact frozen text that it replaces, so a changed
# RTL stops the run instead of testing an edit that no longer applies.
# root_bad rounds the Newton step 2^10 too high, about 1% on the root, and
# sweeps_bad allows five sweeps.
WRONG = {
    "root_bad": ("bft_svd_angle.sv",
                 "- {1'b0, newton_product} + 39'(1 << 19);",
                 "- {1'b0, newton_product} + 39'(1 << 30);"),
    "sweeps_bad": ("bft_svd_seq.sv",
                   "(sweeps > 3'd4 ? 3'd4 : sweeps)",
                   "(sweeps > 3'd5 ? 3'd5 : sweeps)"),
}


# The bound answers the positive saturation of the rounding, which must
# still read as below.
SATURATION = ("    if (quotient > 19'sd32767) begin\n"
              "      rounded = 16'h7FFF;\n")


def strip_checks(text):
    if text.count(CHECKS) != 1:
        sys.exit("apply_sat_prepare: bft_svd_seq.sv: the checks section is not found exactly once")
    return text[:text.index(CHECKS)] + text[text.rindex("endmodule"):]


def copied(name, text):
    return strip_checks(text) if name == "bft_svd_seq.sv" else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)

    if (rtl / "bft_svd_apply.sv").read_text().count(SATURATION) != 1:
        sys.exit("apply_sat_prepare: the positive saturation of bft_svd_apply.sv is not found exactly once")

    for copy in ["frozen"] + sorted(WRONG):
        folder = out / copy
        folder.mkdir(parents=True, exist_ok=True)
        for name in COPIED:
            (folder / name).write_text(copied(name, (rtl / name).read_text()))

    for copy, (name, frozen, changed) in WRONG.items():
        text = (rtl / name).read_text()
        if text.count(frozen) != 1:
            sys.exit("apply_sat_prepare: %s: the text of %s is found %d times, expected once"
                     % (copy, name, text.count(frozen)))
        (out / copy / name).write_text(copied(name, text.replace(frozen, changed)))


if __name__ == "__main__":
    main()
