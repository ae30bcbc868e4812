#!/usr/bin/env python3
# ===========================================================================
# check_rc_correlation.py : layer RC against extraction of the routed block
# ===========================================================================

import argparse
import collections
import os
import pathlib
import re
import shlex
import subprocess
import sys

import numpy

KEY = "rc_correlation"
LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", re.M)


def item(ok, name, text):
    print(f"{'ok  ' if ok else 'FAIL'} {name:<10} {text}")
    return ok


def finish(ok, figure):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {figure}")
    sys.exit(0 if ok else 1)


# ---------------------------------------------------------------------------
# Routed wires
# ---------------------------------------------------------------------------

def routed_nets(path):
    """Length per layer (um) and via count per via name of every signal net."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    nets = {}
    special = set()
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        if "+ NONDEFAULTRULE" in statement:
            special.add(name)
        lengths = collections.Counter()
        vias = collections.Counter()
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", statement)[1:]:
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    previous = points[-1] if points else (0.0, 0.0)
                    x = previous[0] if values[0] == "*" else int(values[0]) / scale
                    y = previous[1] if values[1] == "*" else int(values[1]) / scale
                    points.append((x, y))
                    index = close + 1
                elif word == "RECT":
                    index = words.index(")", index) + 1
                elif word in ("TAPER", "VIRTUAL", "MASK", "TAPERRULE", "STYLE", "SHAPE"):
                    index += 2 if word in ("MASK", "TAPERRULE", "STYLE", "SHAPE") else 1
                elif word.startswith("+"):
                    break
                else:
                    vias[word] += 1
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
        nets[name] = (lengths, vias)
    if len(nets) != int(section.group(1)):
        raise ValueError(f"NETS declares {section.group(1)}, {len(nets)} read")
    return nets, special


# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

def extracted_nets(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    units = {"PF": 1e3, "FF": 1.0}
    cap_scale = None
    ohm_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * units[words[2].upper()]
            elif head == "*R_UNIT":
                ohm_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head.startswith("*") and head[1:].isdigit() and len(words) == 2 and net is None:
                names[head] = words[1]
            elif head == "*D_NET":
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None and len(words) >= 4:
                nets[net][1] += float(words[3]) * ohm_scale
    if cap_scale is None or ohm_scale is None:
        raise ValueError("no *C_UNIT or *R_UNIT")
    return {name.replace("\\", ""): values for name, values in nets.items()}


# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="fit per-layer R and C to extraction and compare")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--layer-rc", required=True, help="layer RC used before extraction")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script")
    parser.add_argument("--extract-options", default="", help="further options of extract_parasitics")
    parser.add_argument("--fault-pattern", help="regular expression for a net the extraction reports faulty")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--limit", type=float, default=10.0, help="percent")
    parser.add_argument("--min-length", type=float, default=2.0, help="um of wire for a net to count")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.db, args.rules, args.layer_rc]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")
    print(f"info {'routed':<10} {args.db}")
    print(f"info {'rules':<10} {args.rules}")
    before = {layer: (float(r), float(c)) for layer, r, c in LAYER_RC.findall(pathlib.Path(args.layer_rc).read_text())}
    missing = [layer for layer in args.layers if layer not in before]
    if missing:
        item(False, "layer rc", f"{args.layer_rc} sets no RC for {', '.join(missing)}")
        finish(False, "layer RC incomplete")

    # Extraction in the layout tool
    script = pathlib.Path(__file__).with_suffix(".tcl")
    log_path = work / "extract.log"
    command = shlex.split(args.tool) + [str(script)]
    environment = dict(os.environ, RC_DB=args.db, RC_DIR=str(work), RC_RULES=args.rules,
                       RC_EXTRACT_OPTIONS=args.extract_options)
    for stale in ("routed.def", "extracted.spef"):
        (work / stale).unlink(missing_ok=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        item(False, "extract", f"no end after {args.timeout} s, see {log_path}")
        finish(False, "extraction timed out")
    if result.returncode != 0 or not (work / "extracted.spef").is_file():
        item(False, "extract", f"exit {result.returncode}, see {log_path}")
        finish(False, "extraction failed")

    faulted = set()
    if args.fault_pattern:
        faulted = {name.replace("\\", "") for name in re.findall(args.fault_pattern, log_path.read_text())}
    try:
        wires, special = routed_nets(work / "routed.def")
        parasitics = extracted_nets(work / "extracted.spef")
    except (ValueError, KeyError, AttributeError) as error:
        item(False, "parse", str(error))
        finish(False, "routed DEF or SPEF unreadable")

    # Every net with enough default-rule wire. Vias are fitted alongside, so
    # that their share does not land on a layer.
    metal = sorted({layer for lengths, _ in wires.values() for layer in lengths})
    via_names = sorted({via for _, vias in wires.values() for via in vias})
    nets = []
    left_out = collections.Counter()
    for name, (lengths, vias) in wires.items():
        if name in special:
            left_out["non-default rule"] += 1
        elif name in faulted:
            left_out["touching another net"] += 1
        elif sum(lengths.values()) < args.min_length:
            left_out["short"] += 1
        elif name not in parasitics:
            left_out["not extracted"] += 1
        else:
            nets.append(([lengths.get(layer, 0.0) for layer in metal], [vias.get(via, 0) for via in via_names],
                         parasitics[name][0], parasitics[name][1]))
    print(f"info {'nets':<10} {len(nets)} fitted; left out: "
          + ", ".join(f"{count} {reason}" for reason, count in sorted(left_out.items())))
    if len(nets) < 10 * (len(metal) + len(via_names)):
        item(False, "fit", f"{len(nets)} nets for {len(metal) + len(via_names)} unknowns")
        finish(False, "too few nets")
    matrix = numpy.array([lengths + vias for lengths, vias, _, _ in nets])
    fits = {}
    for label, column in (("R", 3), ("C", 2)):
        values = numpy.array([net[column] for net in nets])
        solution, _, rank, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
        predicted = matrix @ solution
        spread = 1.0 - numpy.sum((values - predicted) ** 2) / numpy.sum((values - values.mean()) ** 2)
        fits[label] = (solution, rank, spread)
        print(f"info {'fit ' + label:<10} rank {rank} of {matrix.shape[1]}, r2 {spread:.4f}")
    for index, via in enumerate(via_names):
        print(f"info {'via':<10} {via:<10} {fits['R'][0][len(metal) + index]:8.2f} ohm "
              f"{fits['C'][0][len(metal) + index] * 1e3:8.3f} aF")

    # How far the capacitance fit moves with the choice of nets and terms,
    # and the plain ratio of nets that run almost all on one layer
    changes = numpy.zeros(len(metal))
    for min_length in (2.0, 10.0, 30.0):
        for with_vias in (True, False):
            for with_constant in (False, True):
                chosen = [net for net in nets if sum(net[0]) >= min_length]
                variant = numpy.array([lengths + (vias if with_vias else []) + ([1.0] if with_constant else [])
                                       for lengths, vias, _, _ in chosen])
                solution = numpy.linalg.lstsq(variant, numpy.array([net[2] for net in chosen]), rcond=None)[0]
                changes = numpy.maximum(changes, numpy.abs(solution[:len(metal)] / fits["C"][0][:len(metal)] - 1.0))
    for index, layer in enumerate(metal):
        ratios = sorted(capacitance / sum(lengths) for lengths, _, capacitance, _ in nets
                        if sum(lengths) >= 10.0 and lengths[index] >= 0.9 * sum(lengths))
        median = f"{ratios[len(ratios) // 2]:.4f} fF/um" if ratios else "none"
        print(f"info {'C spread':<10} {layer:<4} fit moves up to {100.0 * changes[index]:5.1f} % over 12 variants; "
              f"{len(ratios)} single-layer nets, median {median}")

    # Comparison in the units of the layer RC file (kohm/um, fF/um)
    ok = fits["R"][1] == matrix.shape[1] and fits["C"][1] == matrix.shape[1]
    print(f"info {'layer':<10} {'R before':>12} {'R fitted':>12} {'diff':>8} "
          f"{'C before':>12} {'C fitted':>12} {'diff':>8}")
    worst = 0.0
    fitted = {}
    for layer in args.layers:
        if layer not in metal:
            ok &= item(False, layer, "no routed wire on this layer")
            continue
        index = metal.index(layer)
        r_fit = fits["R"][0][index] / 1e3
        c_fit = fits["C"][0][index]
        r_before, c_before = before[layer]
        r_diff = 100.0 * (r_before - r_fit) / r_fit
        c_diff = 100.0 * (c_before - c_fit) / c_fit
        worst = max(worst, abs(r_diff), abs(c_diff))
        fitted[layer] = (r_fit, c_fit)
        length = matrix[:, index].sum()
        ok &= item(abs(r_diff) <= args.limit and abs(c_diff) <= args.limit, layer,
                   f"{r_before:12.5e} {r_fit:12.5e} {r_diff:+7.1f}% {c_before:12.5e} {c_fit:12.5e} "
                   f"{c_diff:+7.1f}%  ({length:.0f} um)")

    # Fitted values for the set-up to adopt
    lines = ["# Generated by scripts/check_rc_correlation.py from " + args.db,
             "# Least-squares fit of extracted net R and C on routed length per layer.",
             "# Units are kohm/um and fF/um."]
    lines += [f"set_layer_rc -layer {layer} -resistance {r:.5e} -capacitance {c:.5e}"
              for layer, (r, c) in fitted.items()]
    (work / "layer_rc_fitted.tcl").write_text("\n".join(lines) + "\n")
    print(f"info {'written':<10} {work / 'layer_rc_fitted.tcl'}")
    finish(ok, f"largest difference {worst:.1f} % on {', '.join(args.layers)} (limit {args.limit:.0f} %)")


if __name__ == "__main__":
    main()
