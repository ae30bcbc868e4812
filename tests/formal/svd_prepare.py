#!/usr/bin/env python3
# ===========================================================================
# svd_prepare.py : RTL copies and mutants of the SVD proofs
# ===========================================================================

import argparse
import pathlib
import re
import sys

# ---------------------------------------------------------------------------
# Mutant edits
# ---------------------------------------------------------------------------

# Each edit names the exact frozen text that it replaces, so a changed RTL
# stops the run instead of proving a mutant that no longer exists. Names
# ending in _bad are wrong inputs that their proof must reject.
SUM_P_Q = ("sum_p_q <= part(row_2[31:16]) - wide(u_p_q) - wide(s_i_q_q) + wide(s_q_q_i);")

MUTANTS = {
    "apply14": ("bft_svd_apply.sv", "bft_svd_apply", SUM_P_Q,
                "sum_p_q <= (part(row_2[31:16]) - wide(u_p_q) - wide(s_i_q_q) + wide(s_q_q_i))"
                " & ~(34'sd1 <<< 14);"),
    "apply15_bad": ("bft_svd_apply.sv", "bft_svd_apply", SUM_P_Q,
                    "sum_p_q <= (part(row_2[31:16]) - wide(u_p_q) - wide(s_i_q_q) + wide(s_q_q_i))"
                    " & ~(34'sd1 <<< 15);"),
    "given": ("bft_svd_seq.sv", "bft_svd_seq",
              "if (start && !busy) begin\n        given <= 5'd0;",
              "if (!start && !busy) begin\n        given <= 5'd0;"),
    "pass": ("bft_svd_seq.sv", "bft_svd_seq",
             "assign pass_start      = busy && !pass_active",
             "assign pass_start      = 1'b1 && !pass_active"),
    "pass_bad": ("bft_svd_seq.sv", "bft_svd_seq",
                 "assign pass_start      = busy && !pass_active",
                 "assign pass_start      = busy && 1'b1"),
}

COPIED = ["bft_svd_apply.sv", "bft_svd_mult.sv", "bft_svd_angle.sv", "bft_svd_seed.sv",
          "bft_svd_square.sv", "bft_svd_seq.sv", "bft_ctrl.sv"]

# The own checks of these units assume a driven bench, so their copies end
# before the checks section.
STRIPPED = ["bft_svd_seq.sv", "bft_ctrl.sv"]
CHECKS = "  // ==========================================================================\n  // Checks\n"


def strip_checks(name, text):
    if text.count(CHECKS) != 1:
        sys.exit("svd_prepare: %s: the checks section is not found exactly once" % name)
    return text[:text.index(CHECKS)] + text[text.rindex("endmodule"):]


# The angle proof checks the product that the zero flag of column p passes
# over. That answers the mutant only while the flag has no other reader:
# each name is declared, written once and read once, by the text given.
FANOUT = [
    ("zero_p_9", "hold_a_zero_p     <= zero_p_9;"),
    ("hold_a_zero_p", "hold_b_zero_p     <= hold_a_zero_p;"),
    ("hold_b_zero_p", "sigma_zero  <= hold_b_zero_p;"),
]


def check_fanout(text):
    for name, reader in FANOUT:
        uses = len(re.findall(r"\b%s\b" % name, text))
        if uses != 3 or text.count(reader) != 1:
            sys.exit("svd_prepare: %s is used %d times in bft_svd_angle.sv, expected 3 with its one reader"
                     % (name, uses))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    check_fanout((rtl / "bft_svd_angle.sv").read_text())
    for name in COPIED:
        text = (rtl / name).read_text()
        if name in STRIPPED:
            text = strip_checks(name, text)
        (out / name).write_text(text)

    for mutant, (name, module, frozen, changed) in MUTANTS.items():
        text = (rtl / name).read_text()
        if text.count(frozen) != 1:
            sys.exit("svd_prepare: %s: the frozen text of %s is not found exactly once" % (mutant, name))
        header = "module %s (" % module
        if text.count(header) != 1:
            sys.exit("svd_prepare: %s: module header of %s not found" % (mutant, module))
        text = text.replace(frozen, changed).replace(header, "module %s_%s (" % (module, mutant))
        if name in STRIPPED:
            text = strip_checks(name, text)
        (out / ("%s_%s.sv" % (module, mutant))).write_text(text)
    print("svd_prepare: %d copies and %d mutants in %s" % (len(COPIED), len(MUTANTS), out))


if __name__ == "__main__":
    main()
