#!/usr/bin/env python3
# ===========================================================================
# revision_nets.py : nets whose wiring a revision changed
# ===========================================================================
"""Compare the NETS sections of the base's and the revision's DEF and list
every net whose connections or wires differ, marked as the patch's own (its
pins changed, from the revision report) or as a neighbour that the router
moved. Fails when the revision changed a special (supply) net."""

import argparse
import sys


def nets(path, section):
    found = {}
    with open(path) as handle:
        inside = False
        name = None
        lines = []
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                found[name] = "\n".join(lines)
                name = None
    if not found:
        sys.exit(f"revision_nets: no {section} section in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True, help="the revision stage's report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = set()
    with open(args.report) as handle:
        for line in handle:
            if line.startswith("net "):
                patch.add(line.split()[1])
    if not patch:
        sys.exit(f"revision_nets: {args.report} lists no net")

    special = nets(args.base, "SPECIALNETS") != nets(args.revision, "SPECIALNETS")
    base = nets(args.base, "NETS")
    revision = nets(args.revision, "NETS")
    changed = sorted(name for name in set(base) | set(revision) if base.get(name) != revision.get(name))
    patch_escaped = {name.replace("[", "\\[").replace("]", "\\]") for name in patch} | patch
    neighbours = [name for name in changed if name not in patch_escaped]
    unchanged = sorted(name for name in patch if name not in changed
                       and name.replace("[", "\\[").replace("]", "\\]") not in changed)

    lines = [f"nets changed {len(changed)}: {len(changed) - len(neighbours)} of the patch, "
             f"{len(neighbours)} neighbours moved by the router"]
    lines += [f"neighbour {name}" for name in neighbours]
    lines += [f"patch net left as it was {name}" for name in unchanged]
    lines.append(f"supply nets {'changed' if special else 'unchanged'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[-1:]))
    if special:
        sys.exit("revision_nets: the revision changed the supply nets")


if __name__ == "__main__":
    main()
