#!/usr/bin/env python3
# ===========================================================================
# spef_net_path.py : one net's RC totals and driver-to-load resistance
# ===========================================================================

import argparse
import collections
import sys

UNITS = {"PF": 1e3, "FF": 1.0}


def read_net(path, wanted):
    """Capacitance (fF) per node, resistors (ohm) and connections of one net."""
    names = {}
    net = None
    section = None
    scale = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                scale = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if fields[0] == "*NAME_MAP":
                in_map = True
                continue
            if in_map and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            in_map = False

            if fields[0] == "*D_NET":
                if net is not None:
                    break
                if names.get(fields[1], fields[1]).replace("\\", "") == wanted:
                    if scale is None:
                        sys.exit(f"spef_net_path: {path} gives no *C_UNIT before its nets")
                    net = {"total": float(fields[2]) * scale, "pins": [], "cap": collections.Counter(),
                           "coupling": 0.0, "res": []}
                continue
            if net is None:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                continue
            if fields[0] == "*END":
                break

            def node(text):
                head, _, tail = text.rpartition(":")
                return f"{names.get(head, head)}:{tail}" if head else names.get(text, text)

            if section == "*CONN" and fields[0] in ("*I", "*P"):
                net["pins"].append((node(fields[1]), fields[2], fields[0]))
            elif section == "*CAP" and len(fields) == 3:
                net["cap"][node(fields[1])] += float(fields[2]) * scale
            elif section == "*CAP" and len(fields) == 4:
                net["cap"][node(fields[1])] += float(fields[3]) * scale
                net["coupling"] += float(fields[3]) * scale
            elif section == "*RES" and len(fields) == 4:
                net["res"].append((node(fields[1]), node(fields[2]), float(fields[3])))
            elif section in ("*CAP", "*RES"):
                sys.exit(f"spef_net_path: unparsed line in {wanted}: {line.strip()}")
    if net is None:
        sys.exit(f"spef_net_path: no net {wanted} in {path}")
    return net


def main():
    parser = argparse.ArgumentParser(description="RC of one net and the resistance from its driver to one load")
    parser.add_argument("--spef", required=True, nargs="+")
    parser.add_argument("--net", required=True)
    parser.add_argument("--load", required=True, help="load pin as instance:pin")
    args = parser.parse_args()

    for path in args.spef:
        net = read_net(path, args.net)
        drivers = [name for name, direction, kind in net["pins"]
                   if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
        if len(drivers) != 1:
            sys.exit(f"spef_net_path: {args.net} has {len(drivers)} drivers in {path}")
        neighbours = collections.defaultdict(list)
        for first, second, value in net["res"]:
            neighbours[first].append((second, value))
            neighbours[second].append((first, value))
        parent = {drivers[0]: (None, 0.0)}
        order = [drivers[0]]
        for node in order:
            for other, value in neighbours[node]:
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        if args.load not in parent:
            sys.exit(f"spef_net_path: {args.load} is not reached from {drivers[0]} in {path}")
        loops = len(net["res"]) - (len(order) - 1)

        # Resistance and hops from the driver to the load
        resistance, hops, node = 0.0, 0, args.load
        while parent[node][0] is not None:
            resistance += parent[node][1]
            hops += 1
            node = parent[node][0]
        print(f"{path}")
        print(f"  {args.net}: total C {net['total']:.2f} fF (coupling {net['coupling']:.2f}), "
              f"R {sum(value for _, _, value in net['res']):.0f} ohm in {len(net['res'])} resistors, "
              f"{len(net['pins'])} pins, {loops} loops")
        print(f"  {drivers[0]} to {args.load}: {resistance:.0f} ohm in {hops} resistors")


if __name__ == "__main__":
    main()
