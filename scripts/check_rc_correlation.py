#!/usr/bin/env python3
# ===========================================================================
# check_rc_correlation.py : layer RC against extraction of the routed block
# ===========================================================================

import argparse
import collections
import datetime
import os
import pathlib
import re
import shlex
import subprocess
import sys
import zlib

import numpy

KEY = "rc_correlation"
LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", re.M)
VIA_RC = re.compile(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", re.M)
RULES_TITLE = re.compile(r"^Metal (\d+) (\w+)")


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


def via_cuts(path):
    """Cut layer of every via that the technology LEF defines."""
    cut_layers = set()
    cuts = {}
    layer = via = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1].rstrip(";") == "CUT":
            cut_layers.add(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
        elif words[0] == "LAYER" and via is not None and words[1].rstrip(";") in cut_layers:
            cuts[via] = words[1].rstrip(";")
        elif words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    return cuts


# ---------------------------------------------------------------------------
# Extraction rules, one metal level scaled
# ---------------------------------------------------------------------------

def rules_levels(text):
    return sorted({int(match.group(1)) for match in map(RULES_TITLE.match, text.splitlines()) if match})


def scaled_rules(text, level, factor):
    """The rules with every capacitance and resistance of one level scaled.

    A table row is distance, coupling, fringe and resistance per um. Rows of
    a RESOVER table hold two distances and a resistance, so only the last
    column is scaled there.
    """
    lines = []
    active = resistance_table = inside = False
    for line in text.splitlines():
        match = RULES_TITLE.match(line)
        if match:
            active = int(match.group(1)) == level
            resistance_table = match.group(2) == "RESOVER"
        if line.startswith("DIST count"):
            inside = True
        elif line.startswith("END DIST"):
            inside = False
        elif inside and active and line.strip():
            values = line.split()
            if len(values) != 4:
                raise ValueError(f"rules row with {len(values)} values: {line}")
            first = 3 if resistance_table else 1
            values[first:] = [repr(float(value) * factor) for value in values[first:]]
            line = " ".join(values)
        lines.append(line)
    return "\n".join(lines) + "\n"


def extracted_nets(path):
    """Capacitance (fF, coupling included) and summed resistance (ohm) per net."""
    nets = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number} unreadable")
        nets[fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
    if not nets:
        raise ValueError(f"{path} lists no nets")
    return nets


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="per-layer R and C of extraction against the layer RC file")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--layer-rc", required=True, help="layer RC used before extraction")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the cut layer of each via")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script")
    parser.add_argument("--extract-options", default="", help="further options of extract_parasitics")
    parser.add_argument("--fault-pattern", help="regular expression for a net the extraction reports faulty")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--limit", type=float, default=10.0, help="percent")
    parser.add_argument("--factor", type=float, default=2.0, help="scale of one level's rules per extraction")
    parser.add_argument("--closure", type=float, default=1.0,
                        help="percent by which the layers' shares may miss the whole extraction")
    parser.add_argument("--label", default="", help="run named in the header of the fitted file")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.db, args.rules, args.layer_rc, args.tech_lef]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")
    print(f"info {'routed':<10} {args.db}")
    print(f"info {'rules':<10} {args.rules}")
    layer_rc_text = pathlib.Path(args.layer_rc).read_text()
    before = {layer: (float(r), float(c)) for layer, r, c in LAYER_RC.findall(layer_rc_text)}
    via_before = {cut: float(r) for cut, r in VIA_RC.findall(layer_rc_text)}
    missing = [layer for layer in args.layers if layer not in before]
    if missing:
        item(False, "layer rc", f"{args.layer_rc} sets no RC for {', '.join(missing)}")
        finish(False, "layer RC incomplete")

    # A copy of the rules per metal level, with that level's tables scaled
    rules_text = pathlib.Path(args.rules).read_text()
    levels = rules_levels(rules_text)
    if not levels:
        item(False, "rules", f"no metal tables in {args.rules}")
        finish(False, "rules unreadable")
    runs = ["base", str(pathlib.Path(args.rules).resolve())]
    (work / "rules").mkdir(exist_ok=True)
    try:
        for level in levels:
            path = work / "rules" / f"M{level}.rules"
            path.write_text(scaled_rules(rules_text, level, args.factor))
            runs += [f"M{level}", str(path.resolve())]
    except ValueError as error:
        item(False, "rules", str(error))
        finish(False, "rules unreadable")

    # Extractions in the layout tool
    script = pathlib.Path(__file__).with_suffix(".tcl")
    log_path = work / "extract.log"
    command = shlex.split(args.tool) + [str(script)]
    environment = dict(os.environ, RC_DB=args.db, RC_DIR=str(work), RC_RUNS=" ".join(runs),
                       RC_EXTRACT_OPTIONS=args.extract_options)
    labels = runs[0::2]
    for stale in ["routed.def", "extracted.spef"] + [f"nets_{label}.tsv" for label in labels]:
        (work / stale).unlink(missing_ok=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        item(False, "extract", f"no end after {args.timeout} s, see {log_path}")
        finish(False, "extraction timed out")
    absent = [label for label in labels if not (work / f"nets_{label}.tsv").is_file()]
    if result.returncode != 0 or absent or not (work / "routed.def").is_file():
        item(False, "extract", f"exit {result.returncode}, see {log_path}")
        finish(False, "extraction failed")

    faulted = set()
    if args.fault_pattern:
        faulted = {name.replace("\\", "") for name in re.findall(args.fault_pattern, log_path.read_text())}
    try:
        wires, special = routed_nets(work / "routed.def")
        extracted = {label: extracted_nets(work / f"nets_{label}.tsv") for label in labels}
    except (ValueError, KeyError, AttributeError) as error:
        item(False, "parse", str(error))
        finish(False, "routed DEF or extraction unreadable")

    # Every routed net on the default rule that extracted cleanly
    metal = [f"M{level}" for level in levels]
    names = []
    left_out = collections.Counter()
    for name, (lengths, _) in wires.items():
        if name in special:
            left_out["non-default rule"] += 1
        elif name in faulted:
            left_out["touching another net"] += 1
        elif sum(lengths.values()) <= 0.0:
            left_out["without wire"] += 1
        elif any(name not in extracted[label] for label in labels):
            left_out["not extracted"] += 1
        else:
            names.append(name)
    print(f"info {'nets':<10} {len(names)} measured; left out: "
          + ", ".join(f"{count} {reason}" for reason, count in sorted(left_out.items())))
    if not names:
        item(False, "nets", "no net to measure")
        finish(False, "no nets")

    # Each level's share of every net: the change of the net's extraction
    # when only that level's rules are scaled
    length = numpy.array([[wires[name][0].get(layer, 0.0) for layer in metal] for name in names])
    base = numpy.array([extracted["base"][name] for name in names])
    share_c = numpy.column_stack([[extracted[layer][name][0] for name in names] for layer in metal])
    share_r = numpy.column_stack([[extracted[layer][name][1] for name in names] for layer in metal])
    share_c = (share_c - base[:, :1]) / (args.factor - 1.0)
    share_r = (share_r - base[:, 1:]) / (args.factor - 1.0)

    # The shares must add up to the whole capacitance. Resistance leaves the
    # vias, which the rules do not price.
    ok = True
    closure = 100.0 * (share_c.sum() / base[:, 0].sum() - 1.0)
    ok &= item(abs(closure) <= args.closure, "closure",
               f"layer shares sum to {share_c.sum():.1f} fF of {base[:, 0].sum():.1f} fF ({closure:+.2f} %, "
               f"limit {args.closure:g} %)")
    negative = share_c < -1e-6
    print(f"info {'negative':<10} {int(negative.sum())} net and layer shares below zero, "
          f"{-share_c[negative].sum():.3f} fF together")
    via_resistance = base[:, 1].sum() - share_r.sum()
    print(f"info {'vias':<10} {via_resistance / 1e3:.1f} kohm of {base[:, 1].sum() / 1e3:.1f} kohm "
          f"({100.0 * via_resistance / base[:, 1].sum():.1f} %) in vias")

    # What resistance is left of a net after its layers' shares belongs to
    # its vias, so a fit on the via count of each cut layer gives the
    # resistance of one via there.
    cut_of = via_cuts(args.tech_lef)
    used = sorted({via for name in names for via in wires[name][1]})
    unknown = [via for via in used if via not in cut_of]
    if unknown:
        item(False, "vias", f"no cut layer in {args.tech_lef} for {' '.join(unknown)}")
        finish(False, "vias unreadable")
    cuts = sorted({cut_of[via] for via in used})
    counts = numpy.array([[sum(count for via, count in wires[name][1].items() if cut_of[via] == cut) for cut in cuts]
                          for name in names], float)
    remainder = base[:, 1] - share_r.sum(axis=1)
    via_fit, _, rank, _ = numpy.linalg.lstsq(counts, remainder, rcond=None)
    spread = remainder - counts @ via_fit
    via_r2 = 1.0 - numpy.sum(spread ** 2) / numpy.sum((remainder - remainder.mean()) ** 2)
    ok &= item(rank == len(cuts) and via_r2 >= 0.99, "via fit",
               f"{len(cuts)} cut layers, rank {rank}, r2 {via_r2:.5f}, rms {numpy.sqrt(numpy.mean(spread ** 2)):.2f} ohm")

    # Per um of each layer over the block, and over two halves of the nets
    # (drawn by name) and over short and long nets, to show how far the
    # figure moves with the sample
    def per_um(rows):
        wire = length[rows].sum(axis=0)
        with numpy.errstate(invalid="ignore", divide="ignore"):
            return share_c[rows].sum(axis=0) / wire, share_r[rows].sum(axis=0) / wire / 1e3, wire
    everything = numpy.ones(len(names), bool)
    c_fit, r_fit, wire = per_um(everything)
    half = numpy.array([zlib.crc32(name.encode()) % 2 == 0 for name in names])
    short = length.sum(axis=1) < 10.0
    samples = {"half A": half, "half B": ~half, "< 10 um": short, ">= 10 um": ~short}
    print(f"info {'samples':<10} capacitance per um of each sample against the whole block (%)")
    print(f"info {'':<10} {'layer':<6}" + "".join(f"{label:>10}" for label in samples))
    for layer in args.layers:
        index = metal.index(layer) if layer in metal else None
        if index is None or wire[index] <= 0.0:
            continue
        moves = []
        for rows in samples.values():
            value = per_um(rows)[0][index]
            moves.append(f"{100.0 * (value / c_fit[index] - 1.0):+10.1f}" if numpy.isfinite(value) else f"{'none':>10}")
        print(f"info {'':<10} {layer:<6}" + "".join(moves))

    # Comparison in the units of the layer RC file (kohm/um, fF/um)
    print(f"info {'layer':<10} {'R before':>12} {'R fitted':>12} {'diff':>8} "
          f"{'C before':>12} {'C fitted':>12} {'diff':>8}")
    worst = 0.0
    fitted = {}
    for layer in args.layers:
        if layer not in metal or wire[metal.index(layer)] <= 0.0:
            ok &= item(False, layer, "no routed wire on this layer")
            continue
        index = metal.index(layer)
        r_before, c_before = before[layer]
        r_diff = 100.0 * (r_before - r_fit[index]) / r_fit[index]
        c_diff = 100.0 * (c_before - c_fit[index]) / c_fit[index]
        worst = max(worst, abs(r_diff), abs(c_diff))
        fitted[layer] = (r_fit[index], c_fit[index])
        ok &= item(abs(r_diff) <= args.limit and abs(c_diff) <= args.limit, layer,
                   f"{r_before:12.5e} {r_fit[index]:12.5e} {r_diff:+7.1f}% {c_before:12.5e} {c_fit[index]:12.5e} "
                   f"{c_diff:+7.1f}%  ({wire[index]:.0f} um)")

    # Vias are compared where the layer RC sets them. Without them every
    # estimate leaves out the via resistance listed here.
    for cut, value in zip(cuts, via_fit / 1e3):
        count = int(counts[:, cuts.index(cut)].sum())
        if cut in via_before:
            difference = 100.0 * (via_before[cut] - value) / value
            worst = max(worst, abs(difference))
            ok &= item(abs(difference) <= args.limit, cut,
                       f"{via_before[cut]:12.5e} {value:12.5e} {difference:+7.1f}%  kohm a via ({count} vias)")
        else:
            print(f"info {cut:<10} {'none':>12} {value:12.5e}           kohm a via ({count} vias), not in the layer RC")

    # Fitted values in the form of the layer RC file
    today = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d")
    lines = ["# " + "=" * 75,
             "# layer_rc_fitted.tcl : layer RC fitted to extraction of a routed block",
             "# " + "=" * 75,
             "",
             f"# Generated by scripts/check_rc_correlation.py on {today}.",
             f"# Routed database  {args.db}",
             f"# Run              {args.label or 'not named'}",
             f"# Rules            {pathlib.Path(args.rules).name}",
             "",
             "# Each value is the extracted capacitance or resistance of the layer's",
             "# wires over every routed net, divided by their routed length. Units",
             "# are kohm/um and fF/um. The via resistance is what a net's resistance",
             "# holds beyond its wires, fitted on its via count per cut layer.",
             ""]
    lines += [f"set_layer_rc -layer {layer} -resistance {r:.5e} -capacitance {c:.5e}"
              for layer, (r, c) in fitted.items()]
    lines += ["", "# Resistance of one via on each cut layer, in kohm"]
    lines += [f"set_layer_rc -via {cut} -resistance {value:.5e}" for cut, value in zip(cuts, via_fit / 1e3)]
    (work / "layer_rc_fitted.tcl").write_text("\n".join(lines) + "\n")
    print(f"info {'written':<10} {work / 'layer_rc_fitted.tcl'}")
    compared = args.layers + [cut for cut in cuts if cut in via_before]
    finish(ok, f"largest difference {worst:.1f} % on {', '.join(compared)} (limit {args.limit:.0f} %)")


if __name__ == "__main__":
    main()
