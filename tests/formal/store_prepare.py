#!/usr/bin/env python3
# ===========================================================================
# store_prepare.py : store, register and SVD copies for the store proof
# ===========================================================================

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import prepare  # noqa: E402

# ---------------------------------------------------------------------------
# Mutant edits
# ---------------------------------------------------------------------------

# Each edit names the exact frozen text that it replaces, so a changed RTL
# stops the run instead of proving a mutant that no longer exists. Names
# ending in _bad are wrong inputs that their proof must reject.
HOST_GO = "assign host_go = host_req & ~host_wait & ~host_ack & ~wr_en & ~rd_en;"

MUTANTS = {
    # '~host_ack' stuck at 1
    "ack": HOST_GO.replace("~host_ack", "1'b1"),
    # '~rd_en' stuck at 1, a register read beside an SVD read
    "read_bad": HOST_GO.replace("~rd_en", "1'b1"),
}

CHECKS = "  // ==========================================================================\n  // Checks\n"


def strip_checks(name, text):
    if text.count(CHECKS) != 1:
        prepare.fail(f"{name}: the checks section is not found exactly once")
    return text[:text.index(CHECKS)] + text[text.rindex("endmodule"):]


def rename(text, module, new):
    header = f"module {module} ("
    if text.count(header) != 1:
        prepare.fail(f"module header of {module} not found")
    return text.replace(header, f"module {new} (")


# ---------------------------------------------------------------------------
# Register port
# ---------------------------------------------------------------------------

# The register clock flops that the core half reads
CUT = ["req_level", "hold_we", "hold_index", "hold_wdata"]


def registers(out, clock):
    listing = out / f"regs_{clock}.txt"
    script = (
        "read_slang --top bft_regs --ignore-timing bft_sync.sv bft_regs.sv; "
        "proc; flatten; opt_clean; "
        f"tee -q -o {listing.name} select -list w:{clock} %co1:+[CLK] t:$dff %i %x:+[Q] t:$dff %d"
    )
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-p", script], cwd=out,
                            capture_output=True, text=True)
    if result.returncode != 0:
        prepare.fail(f"register listing failed: {result.stderr.strip()}")
    return sorted(line.split("/", 1)[1] for line in listing.read_text().split() if "/" in line)


# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # register port and synchronizer, without the register port's own checks
    (args.out / "bft_sync.sv").write_text((args.rtl / "bft_sync.sv").read_text())
    text = (args.rtl / "bft_regs.sv").read_text()
    (args.out / "bft_regs.sv").write_text(strip_checks("bft_regs.sv", text))

    # frozen store and its mutants, the register read gate made an enable
    frozen, gates = prepare.ungate((args.rtl / "bft_hstore.sv").read_text(), "bft_hstore.sv")
    if gates != 1:
        prepare.fail(f"bft_hstore.sv: {gates} clock gates, expected the register read's one")
    frozen = strip_checks("bft_hstore.sv", frozen)
    (args.out / "bft_hstore.sv").write_text(frozen)
    for mutant, changed in MUTANTS.items():
        text = prepare.edit(frozen, "bft_hstore.sv", [(HOST_GO, changed)])
        (args.out / f"bft_hstore_{mutant}.sv").write_text(rename(text, "bft_hstore", f"bft_hstore_{mutant}"))

    # The store's macro wrapper instances must be the only ones, since the
    # proof replaces the wrapper.
    wrappers = re.findall(r"^\s*(bft_ram_\w+)\s+u_ram\b", frozen, re.M)
    if len(wrappers) != 1 or wrappers[0] not in ("bft_ram_256x64", "bft_ram_256x256"):
        prepare.fail(f"bft_hstore.sv: unexpected macro wrappers {wrappers}")
    # The level's store and register port set the miter's defines.
    regs = (args.rtl / "bft_regs.sv").read_text()
    level = []
    if wrappers[0] == "bft_ram_256x256":
        level.append("`define WIDE_STORE")
    if re.search(r"^\s*input\s+logic\s+packet_done,", regs, re.M):
        level.append("`define PACKET_DONE")
    (args.out / "store_level.svh").write_text("".join(line + "\n" for line in level))

    # SVD sequencer and preload for the capture lemma
    text = (args.rtl / "bft_svd_seq.sv").read_text()
    (args.out / "bft_svd_seq.sv").write_text(strip_checks("bft_svd_seq.sv", text))
    text, gates = prepare.ungate((args.rtl / "bft_svd_preload.sv").read_text(), "bft_svd_preload.sv")
    if gates != 1:
        prepare.fail(f"bft_svd_preload.sv: {gates} clock gates, expected 1")
    (args.out / "bft_svd_preload.sv").write_text(text)

    # The SVD's only reader of the store's data is the preload's matrix pin.
    svd = (args.rtl / "bft_svd.sv").read_text()
    readers = len(re.findall(r"\bhs_rd_data\b", svd))
    if readers != 2 or svd.count(".matrix  (hs_rd_data),") != 1 \
            or svd.count(".capture (preload_capture),") != 1 \
            or len(re.findall(r"\bpreload_capture\b", svd)) != 4:
        prepare.fail("bft_svd.sv: hs_rd_data is not declared once and read once by the preload's matrix pin")

    # Registers of the core half, listed from the elaborated unit, so none
    # can be missed by hand. The register clock half is cut at CUT.
    core = registers(args.out, "clk")
    register_clock = registers(args.out, "clk_reg")
    missing = [name for name in CUT if name not in register_clock]
    if missing or len(core) < 20:
        prepare.fail(f"bft_regs.sv: {len(core)} core registers, cut signals not found: {missing}")
    couple = "".join(f"assume (u_regs_m.{name} == u_regs_f.{name});\n" for name in core)
    equal = "".join(f"assert (u_regs_m.{name} == u_regs_f.{name});\n" for name in core)
    (args.out / "store_regs_couple.svh").write_text(couple)
    (args.out / "store_regs_equal.svh").write_text(equal)

    print(f"store_prepare: {len(core)} core registers of the register port paired")
    print(f"store_prepare: {wrappers[0]} store, {len(level)} level defines, mutants {', '.join(MUTANTS)}, written to {args.out}")


if __name__ == "__main__":
    main()
