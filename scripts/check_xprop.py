#!/usr/bin/env python3
# ===========================================================================
# check_xprop.py : four-state reset simulation of the RTL and netlist
# ===========================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

KEY = "xprop"
PHASES = ["reset_all", "registers", "field", "reset_sample", "reset_reg", "reset_core"]


def item(ok, name, text):
    print(f"{'ok  ' if ok else 'FAIL'} {name:<20} {text}")
    return ok


def finish(ok, figure):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {figure}")
    sys.exit(0 if ok else 1)


def simulate(args, view, design_files, defines=()):
    work = pathlib.Path(args.work) / view
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("\n".join([*defines, args.bench, *design_files, *args.models]) + "\n")
    command = args.simulate.format(files=files, top="tb_xprop", seed=args.seed)
    log_path = work / "sim.log"
    print(f"info {view + ' simulation':<20} {command} > {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return item(False, f"{view} simulation", f"no end after {args.timeout} s"), 0
    log = log_path.read_text()
    ok = True
    failed = 0
    for phase in PHASES:
        match = re.search(rf"^ITEM {phase} (ok|FAIL) (.*)$", log, re.M)
        if match:
            ok &= item(match.group(1) == "ok", f"{view} {phase}", match.group(2))
            failed += match.group(1) != "ok"
        else:
            ok &= item(False, f"{view} {phase}", "no result in the simulation log")
            failed += 1
    closing = re.findall(r"^XPROP (PASS|FAIL).*$", log, re.M)
    errors = re.findall(r"^(?:ERROR|Error|%Error|\S+:\d+: error:).*$", log, re.M)
    run_ok = result.returncode == 0 and closing == ["PASS"]
    ok &= item(run_ok, f"{view} simulation",
               f"exit {result.returncode}, {len(errors)} error lines"
               + (f", first: {errors[0][:120]}" if errors and not run_ok else ""))
    return ok, failed


def main():
    parser = argparse.ArgumentParser(description="four-state start-up simulation of bft")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[],
                        help="VIEW=PATH of each netlist, simulated when it exists")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="command template with {files}, {top}, {seed}")
    parser.add_argument("--taps", type=int, help="tap count of the RTL, as synthesized")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.bench, *args.rtl, *args.models]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")

    ok, failed = simulate(args, "rtl", args.rtl, [f"+define+BFT_TAPS={args.taps}"] if args.taps else [])
    views = ["rtl"]
    for entry in args.netlist:
        view, _, path = entry.partition("=")
        if pathlib.Path(path).is_file():
            view_ok, view_failed = simulate(args, view, [path])
            ok &= view_ok
            failed += view_failed
            views.append(view)
        else:
            print(f"skip {view:<20} {path} is not built")
    finish(ok, f"{failed} of {len(PHASES) * len(views)} phases with unknown outputs or missing traffic "
               f"({', '.join(views)})")


if __name__ == "__main__":
    main()
