#!/usr/bin/env python3
# ===========================================================================
# platform.py : run-time technology views from the installed kit
# ===========================================================================

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
VT_TAGS = {"LVT": "L", "SLVT": "SL"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


# ---------------------------------------------------------------------------
# Liberty merge
# ---------------------------------------------------------------------------

def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def split_groups(body):
    """Top-level statements of a library body as (kind, name, text)."""
    statements = []
    depth = 0
    start = 0
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "/" and body.startswith("/*", index):
            index = body.index("*/", index) + 2
            continue
        if char == '"':
            index = body.index('"', index + 1) + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                statements.append(body[start:index + 1])
                start = index + 1
        elif char == ";" and depth == 0:
            statements.append(body[start:index + 1])
            start = index + 1
        index += 1
    if body[start:].strip():
        statements.append(body[start:])
    result = []
    for text in statements:
        stripped = re.sub(r"/\*.*?\*/", "", text, flags=re.S).strip()
        if not stripped:
            continue
        match = re.match(r"([A-Za-z_]+)\s*\(\s*([^)]*?)\s*\)\s*\{", stripped)
        if match:
            result.append((match.group(1), match.group(2), text.strip("\n")))
        else:
            result.append(("attribute", stripped.split(":")[0].split("(")[0].strip(),
                           text.strip("\n")))
    return result


def library_body(text, path):
    match = re.search(r"^\s*library\s*\(\s*([^)]+?)\s*\)\s*\{", text, flags=re.M)
    if not match:
        sys.exit(f"platform: no library group in {path}")
    end = text.rindex("}")
    return text[match.end():end]


def merge_liberty(sources, name):
    header = []
    seen = {}
    cells = []
    cell_names = set()
    for number, path in enumerate(sources):
        for kind, label, text in split_groups(library_body(read_text(path), path)):
            if kind == "cell":
                if label in cell_names:
                    sys.exit(f"platform: cell {label} twice, last in {path}")
                cell_names.add(label)
                cells.append(text)
                continue
            key = (kind, label, text.strip())
            if kind in ("lu_table_template", "power_lut_template"):
                previous = seen.get((kind, label))
                if previous is None:
                    seen[(kind, label)] = text.strip()
                    header.append(text)
                elif previous != text.strip():
                    sys.exit(f"platform: template {label} differs in {path}")
                continue
            # Attributes, units and waveforms come from the first file only.
            # The check below stops the merge if a later file disagrees.
            if number == 0:
                seen[key] = True
                header.append(text)
            elif key not in seen and kind != "attribute":
                sys.exit(f"platform: {kind} {label} differs in {path}")
    lines = [f"library ({name}) {{"]
    lines += header
    lines += cells
    lines.append("}")
    return "\n".join(lines) + "\n", sorted(cell_names)


def cell_sources(kit, corner):
    directory = kit / "lib" / "NLDM"
    sources = []
    for vt in VT_TAGS:
        for family in FAMILIES:
            found = sorted(directory.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*"))
            if len(found) != 1:
                sys.exit(f"platform: {len(found)} {family} {vt} {corner} Liberty files in {directory}")
            sources.append(found[0])
    return sources


# ---------------------------------------------------------------------------
# Cell lists
# ---------------------------------------------------------------------------

def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), flags=re.M)


def matching(names, patterns):
    chosen = []
    for name in names:
        if any(re.fullmatch(pattern, name) for pattern in patterns):
            chosen.append(name)
    return chosen


def dont_use(timing_cells):
    patterns = [
        # Flops without a scan twin. Scan insertion swaps DFFHQN for SDFH,
        # and nothing replaces these.
        r"DFFHQx4_.*", r"DFFLQx4_.*",
        # Asynchronous set and reset, which no scan flop has. Resets are
        # synchronous in this flow.
        r"DFFASR.*",
        # Negative-edge flops and latches. The flow expects none, so
        # synthesis fails loudly instead of mixing edges in a chain.
        r"DFFLQN.*", r"SDFL.*", r"DHL.*", r"DLL.*",
        # Flops and clock gates stay LVT, so the SLVT share goes to logic.
        r"DFF.*_SL", r"SDF.*_SL", r"ICG.*_SL",
        # Small cells with dense pins. The kit's own flow bars them against
        # congestion. The HB delay cells are kept for hold repair.
        r"(?!HB)[A-Z0-9]+xp\d+_ASAP7_75t_S?L", r"[A-Z0-9]+x1p\d+_ASAP7_75t_S?L",
        # The full adder has inverted outputs and a weak stage. Adders built
        # from it were slow on this kit, so synthesis builds them from gates.
        r"FAx1_.*",
    ]
    return matching(timing_cells, patterns)


def dont_use_synthesis(timing_cells):
    patterns = [
        # Scan flops go in after the floorplan, by swap.
        r"SDF.*",
        # Delay cells are for hold repair in layout, never for logic.
        r"HB\dxp67_.*",
    ]
    return matching(timing_cells, patterns)


def write_list(path, names):
    path.write_text("".join(f"{name}\n" for name in names))


# ---------------------------------------------------------------------------
# Layer RC from the kit's extraction rules
# ---------------------------------------------------------------------------

def read_rules(path):
    tables = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        title = lines[index].strip()
        match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?", title)
        if match and lines[index + 1].startswith("DIST count"):
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[title] = rows
        index += 1
    return tables


def lef_layers(path):
    layers = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            current = match.group(1)
            layers.setdefault(current, {})
            continue
        if current:
            # M2 gives two pitches. Its tracks sit at the smaller one.
            match = re.match(r"\s*(PITCH|WIDTH)\s+([\d.\s]+);", line)
            if match and match.group(1) not in layers[current]:
                layers[current][match.group(1)] = min(float(value) for value in match.group(2).split())
            if re.match(r"\s*END\s+" + re.escape(current), line):
                current = None
    return layers


def interpolate(rows, distance, column):
    rows = sorted(rows)
    if distance <= rows[0][0]:
        return rows[0][column]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return low[column] + share * (high[column] - low[column])
    return rows[-1][column]


def layer_rc(rules_path, lef_path):
    tables = read_rules(rules_path)
    geometry = lef_layers(lef_path)
    results = []
    for layer in SIGNAL_LAYERS:
        level = int(layer[1:])
        width = geometry[layer]["WIDTH"]
        pitch = geometry[layer]["PITCH"]
        rows = tables[f"Metal {level} OVER {level - 1} UNDER {level + 1}"]
        capacitance = []
        for distance in (pitch - width, 2 * pitch - width):
            coupling = interpolate(rows, distance, 1)
            ground = interpolate(rows, distance, 2)
            capacitance.append(2 * coupling + ground)
        # Rules are in kohm/um and pF/um. The SDC's units make C fF/um.
        resistance = tables[f"Metal {level} RESOVER 0"][0][3]
        results.append((layer, width, pitch, resistance, 1000 * sum(capacitance) / 2))
    return results


def read_fitted(path):
    """Per-layer R and C of a fitted layer RC file, and R of each via layer."""
    text = path.read_text()
    values = {}
    for match in re.finditer(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+"
                             r"-capacitance\s+(\S+)\s*$", text, flags=re.M):
        values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    vias = {}
    for match in re.finditer(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$", text, flags=re.M):
        vias[match.group(1)] = float(match.group(2))
    missing = [layer for layer in SIGNAL_LAYERS if layer not in values]
    if missing:
        sys.exit(f"platform: {path} sets no RC for {' '.join(missing)}")
    return values, vias


def write_rc(path, results, rules_path, fitted_path):
    lines = [
        "# " + "=" * 75,
        "# layer_rc.tcl : wire RC before extraction, generated by platform.py",
        "# " + "=" * 75,
        "",
    ]
    vias = {}
    if fitted_path:
        fitted, vias = read_fitted(fitted_path)
        lines += [
            f"# Source: {fitted_path.name} of the flow's set-up, the layer and via",
            "# RC fitted to extraction of a routed block with the kit's rules. The",
            "# rules alone price each layer for one fixed neighbourhood, which a",
            "# routed block does not have, and give no via resistance. Units are",
            "# kohm/um and fF/um, and kohm a via.",
        ]
        results = [(layer, width, pitch) + fitted[layer] for layer, width, pitch, _, _ in results]
    else:
        lines += [
            f"# Source: {rules_path.name}, the kit's extraction rules. Resistance is",
            "# the minimum-width entry. Capacitance is two neighbours plus ground",
            "# between full layers below and above, averaged over neighbours at",
            "# minimum spacing and at one free track. Units are kohm/um and fF/um.",
            "# Neither the rules nor the technology LEF give a via resistance, so",
            "# vias stay at zero.",
        ]
    lines += ["", "# Signal layers"]
    for layer, width, pitch, resistance, capacitance in results:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} "
                     f"-capacitance {capacitance:.5e}")
    if vias:
        lines += ["", "# Vias"]
        lines += [f"set_layer_rc -via {cut} -resistance {value:.5e}" for cut, value in vias.items()]
    lines += [
        "",
        "# Net estimates",
        "set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}",
        "set_wire_rc -clock  -layers {M5 M6}",
        "",
    ]
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build run-time views from the kit.")
    parser.add_argument("--kit", type=Path, required=True, help="platform folder of the kit")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--macros", nargs="*", default=[], help="macro names to copy")
    parser.add_argument("--layer-rc-fitted", type=Path, help="fitted layer RC in place of the rules' values")
    arguments = parser.parse_args()

    kit = arguments.kit.resolve()
    out = arguments.out
    for folder in ("lef", "lib", "gds", "lists", "klayout"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    # Physical views
    tech_lef = kit / "lef" / "asap7_tech_1x_201209.lef"
    shutil.copy(tech_lef, out / "lef" / "tech.lef")
    layout_cells = []
    for vt, tag in VT_TAGS.items():
        lef = kit / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        shutil.copy(lef, out / "lef" / f"cells_{vt.lower()}.lef")
        shutil.copy(kit / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds",
                    out / "gds" / f"cells_{vt.lower()}.gds")
        layout_cells += lef_macros(lef)
    for macro in arguments.macros:
        shutil.copy(kit / "lef" / f"{macro}.lef", out / "lef" / f"{macro}.lef")
        shutil.copy(kit / "lib" / "NLDM" / f"{macro}.lib", out / "lib" / f"{macro}.lib")
    for name in ("asap7.lyt", "asap7.lyp"):
        shutil.copy(kit / "KLayout" / name, out / "klayout" / name)

    # Liberty by corner
    timing_cells = None
    for corner in CORNERS:
        text, names = merge_liberty(cell_sources(kit, corner), f"asap7_cells_{corner}")
        (out / "lib" / f"cells_{corner}.lib").write_text(text)
        if timing_cells is not None and names != timing_cells:
            sys.exit(f"platform: corner {corner} has other cells than SS")
        timing_cells = names

    # Cell lists
    lists = out / "lists"
    banned = dont_use(timing_cells)
    write_list(lists / "dont_use.txt", banned)
    write_list(lists / "dont_use_synthesis.txt",
               sorted(set(banned) | set(dont_use_synthesis(timing_cells))))
    for vt, tag in VT_TAGS.items():
        write_list(lists / f"vt_{vt.lower()}.txt",
                   [name for name in timing_cells if name.endswith(f"_ASAP7_75t_{tag}")])
    write_list(lists / "clock_buffers.txt",
               matching(timing_cells, [r"BUFx(4|6f|8|12|12f|16f|24)_ASAP7_75t_L"]))
    write_list(lists / "clock_inverters.txt",
               matching(timing_cells, [r"INVx(4|5|6|8|11|13)_ASAP7_75t_L"]))
    write_list(lists / "clock_gates.txt",
               matching(timing_cells, [r"ICGx(1|2|3|4|5)_ASAP7_75t_L"]))
    write_list(lists / "tap.txt", matching(layout_cells, [r"TAPCELL_ASAP7_75t_L"]))
    write_list(lists / "fill.txt",
               matching(layout_cells, [r"FILLERxp5_ASAP7_75t_L", r"FILLER_ASAP7_75t_L",
                                       r"DECAPx(1|2|4|6|10)_ASAP7_75t_L"]))
    write_list(lists / "hold.txt",
               matching(timing_cells, [r"HB[1-4]xp67_ASAP7_75t_L", r"BUFx2_ASAP7_75t_L"]))
    write_list(lists / "tie.txt", matching(timing_cells, [r"TIE(HI|LO)x1_ASAP7_75t_L"]))
    missing = [name for name in timing_cells if name not in layout_cells]
    if missing:
        sys.exit(f"platform: Liberty cells without a layout: {' '.join(missing)}")

    # Layer RC
    rules = kit / "rcx_patterns.rules"
    write_rc(out / "layer_rc.tcl", layer_rc(rules, tech_lef), rules, arguments.layer_rc_fitted)
    shutil.copy(rules, out / "rcx_patterns.rules")

    print(f"platform: {len(timing_cells)} cells, {len(banned)} not used, in {out}")


if __name__ == "__main__":
    main()
