#!/usr/bin/env python3
# ===========================================================================
# cap_prepare.py : capacity, result and control copies for the cap proof
# ===========================================================================

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import prepare  # noqa: E402

# ---------------------------------------------------------------------------
# Mutant edit
# ---------------------------------------------------------------------------

# The draw holds the condition of 'if (rst)' at 0 in the logic of win_valid
# only, so the reset branch takes the value of the other branch for it.
RESET = ("    if (rst) begin\n"
         "      best_valid <= 1'b0;\n"
         "      win_valid  <= 1'b0;\n"
         "    end else begin\n"
         "      win_valid <= step[5] && last;\n")
MUTANT = RESET.replace("      win_valid  <= 1'b0;\n", "      win_valid  <= step[5] && last;\n")

CHECKS = "  // ==========================================================================\n  // Checks\n"
CAP_CHECKS = "  // A random start state can break these before the first reset, so they\n"


def strip(name, text, marker):
    if text.count(marker) != 1:
        prepare.fail(f"{name}: the checks are not found exactly once")
    return text[:text.index(marker)] + text[text.rindex("endmodule"):]


# Registers and memories of one unit, listed from the elaborated copy
def storage(out, top, files):
    listing = out / f"storage_{top}.txt"
    script = (
        f"read_slang --top {top} --ignore-timing {' '.join(files)}; "
        "proc; flatten; opt_clean; memory_collect; "
        f"tee -q -o {listing.name} select -list t:$dff %x:+[Q] t:$dff %d t:$mem_v2 %u"
    )
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-p", script], cwd=out,
                            capture_output=True, text=True)
    if result.returncode != 0:
        prepare.fail(f"register listing of {top} failed: {result.stderr.strip()}")
    names = sorted(line.split("/", 1)[1] for line in listing.read_text().split() if "/" in line)
    # the log table is a constant ROM and holds no state
    return [name for name in names if not name.startswith("$auto$proc_rom")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # frozen units without their own checks, the result unit's gates made enables
    cap = strip("bft_cap.sv", (args.rtl / "bft_cap.sv").read_text(), CAP_CHECKS)
    (args.out / "bft_cap.sv").write_text(cap)
    text, gates = prepare.ungate((args.rtl / "bft_result.sv").read_text(), "bft_result.sv")
    if gates != 2:
        prepare.fail(f"bft_result.sv: {gates} clock gates, expected 2")
    (args.out / "bft_result.sv").write_text(strip("bft_result.sv", text, CHECKS))
    text = (args.rtl / "bft_ctrl.sv").read_text()
    (args.out / "bft_ctrl.sv").write_text(strip("bft_ctrl.sv", text, CHECKS))

    # mutant copy
    text = prepare.edit(cap, "bft_cap.sv", [(RESET, MUTANT)])
    (args.out / "bft_cap_mutant.sv").write_text(text.replace("module bft_cap (", "module bft_cap_mutant (", 1))

    # Both copies power up in one state. After that every register of the
    # result and control units is equal but the record, which the miter
    # relates by hand.
    couple = []
    equal = []
    for unit, top, files in [("result", "bft_result", ["bft_result.sv"]),
                             ("ctrl", "bft_ctrl", ["bft_ctrl.sv"])]:
        names = storage(args.out, top, files)
        if len(names) < 10:
            prepare.fail(f"only {len(names)} registers listed in {top}")
        couple += [f"assume (u_{unit}_m.{name} == u_{unit}_f.{name});" for name in names]
        equal += [f"assert (u_{unit}_m.{name} == u_{unit}_f.{name});" for name in names
                  if not name.startswith("record_")]

    # The mutant capacity unit equals the frozen one in every register but
    # win_valid, which cap_equiv.ys proves. The miter cuts those registers
    # and gives them the frozen values.
    names = storage(args.out, "bft_cap", ["bft_cap.sv"])
    if "win_valid" not in names or len(names) < 10:
        prepare.fail(f"bft_cap.sv: {len(names)} registers, win_valid among them: {'win_valid' in names}")
    shared = [name for name in names if name != "win_valid"]
    couple.append("assume (u_cap_m.win_valid == u_cap_f.win_valid);")
    (args.out / "cap_couple.svh").write_text("\n".join(couple) + "\n")
    (args.out / "cap_equal.svh").write_text("\n".join(equal) + "\n")
    (args.out / "cap_share.svh").write_text(
        "".join(f"assume (u_cap_m.{name} == u_cap_f.{name});\n" for name in shared))
    (args.out / "cap_cut.ys").write_text(
        "".join(f"cutpoint w:u_cap_m.{name}\n" for name in shared))
    (args.out / "cap_equiv.skip").write_text("win_valid\n")

    print(f"cap_prepare: {len(couple)} registers coupled at power-up, written to {args.out}")


if __name__ == "__main__":
    main()
