#!/usr/bin/env python3
# ===========================================================================
# guide_layers.py : wire per layer, global-route guides against routed DEF
# ===========================================================================

import argparse
import collections
import pathlib
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POINT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)|\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
LAYER_RC = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")


def read_guides(path, dbu):
    """Length of each net's guide segments per layer in um. A box that spans
    more than one gcell is a segment of that length less one gcell, and a
    box of one gcell (a via or a pin) counts nothing."""
    lengths = collections.defaultdict(collections.Counter)
    net = None
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if not fields or fields[0] == "(":
                continue
            if fields[0] == ")":
                net = None
            elif len(fields) == 1:
                net = fields[0]
            elif len(fields) == 5 and net is not None:
                x0, y0, x1, y1 = map(int, fields[:4])
                width, height = x1 - x0, y1 - y0
                lengths[net][fields[4]] += (max(width, height) - min(width, height)) / dbu
            else:
                sys.exit(f"guide_layers: unparsed guide line: {line.strip()}")
    return lengths


def read_routes(path):
    """Length of each net's routed wire per layer in um, from the DEF's
    NETS section. Patches (RECT) and vias add no length."""
    lengths = collections.defaultdict(collections.Counter)
    dbu = None
    in_nets = False
    net = layer = previous = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                continue
            for match in POINT.finditer(text):
                if match.group(1):
                    layer, previous = match.group(1), None
                    continue
                x = previous[0] if match.group(2) == "*" else int(match.group(2))
                y = previous[1] if match.group(3) == "*" else int(match.group(3))
                if previous is not None:
                    lengths[net][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
    if dbu is None or not in_nets:
        sys.exit(f"guide_layers: {path} has no UNITS or NETS section")
    return lengths, dbu


def read_layer_rc(path):
    values = {layer: (float(r) * 1e3, float(c)) for layer, r, c in LAYER_RC.findall(pathlib.Path(path).read_text())}
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        sys.exit(f"guide_layers: {path} sets no RC for {' '.join(missing)}")
    return values


def priced(lengths, rc):
    resistance = sum(lengths.get(layer, 0.0) * rc[layer][0] for layer in LAYERS)
    capacitance = sum(lengths.get(layer, 0.0) * rc[layer][1] for layer in LAYERS)
    return resistance, capacitance


def row(label, lengths, rc):
    resistance, capacitance = priced(lengths, rc)
    cells = "".join(f"{lengths.get(layer, 0.0):9.1f}" for layer in LAYERS)
    return f"  {label:<8}{cells}{sum(lengths.get(layer, 0.0) for layer in LAYERS):9.1f}{resistance:9.0f}{capacitance:9.2f}"


def main():
    parser = argparse.ArgumentParser(description="wire length per layer of nets in the guides and in the routed DEF")
    parser.add_argument("--guides", required=True, help="guide file of the global-route stage")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--layer-rc", required=True, help="Tcl file with set_layer_rc lines")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to list one by one")
    args = parser.parse_args()

    rc = read_layer_rc(args.layer_rc)
    routes, dbu = read_routes(args.routed)
    guides = read_guides(args.guides, dbu)
    if not guides or not routes:
        sys.exit("guide_layers: no guides or no routed nets read")

    header = "  " + " " * 8 + "".join(f"{layer:>9}" for layer in LAYERS) + "    total    R ohm    C fF"
    print("Wire per layer in um, and the wire's R and C at the layer RC in use (vias and pins left out)")
    print(header)

    # Block totals over the nets with both guides and wires
    both = [net for net in guides if net in routes]
    guide_total = collections.Counter()
    route_total = collections.Counter()
    for net in both:
        guide_total.update(guides[net])
        route_total.update(routes[net])
    print(f"block, {len(both)} nets")
    print(row("guides", guide_total, rc))
    print(row("routed", route_total, rc))

    failed = False
    for net in args.nets:
        if net not in guides or net not in routes:
            print(f"{net}: missing from the {'guides' if net not in guides else 'routed DEF'}")
            failed = True
            continue
        print(net)
        print(row("guides", guides[net], rc))
        print(row("routed", routes[net], rc))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
