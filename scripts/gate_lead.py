#!/usr/bin/env python3
# ===========================================================================
# gate_lead.py : clock gates' assumed lead against the built tree's
# ===========================================================================

import argparse
import math
import statistics
import sys

MODEL_COLUMNS = "# gate sinks levels lead_ps enable_slack_ps"
BUILT_COLUMNS = ("# gate sinks buffer_levels macro_pins gate_clock_ps sink_min_ps sink_mean_ps "
                 "sink_max_ps lead_mean_ps enable_slack_ps")


class MeasureError(Exception):
    pass


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def slack(text):
    return None if text == "untimed" else number(text)


def shown(value):
    return "untimed" if value is None else f"{value:.1f}"


# ---------------------------------------------------------------------------
# Session results
# ---------------------------------------------------------------------------

def parse_model(words):
    return dict(sinks=int(words[0]), levels=int(words[1]), lead=number(words[2]), slack=slack(words[3]))


def parse_built(words):
    row = dict(sinks=int(words[0]), buffers=int(words[1]), macros=int(words[2]))
    if words[3:] == ["unclocked"]:
        return dict(row, unclocked=True)
    if len(words) != 9:
        raise ValueError("column count")
    gate_clock, sink_min, sink_mean, sink_max, lead = (number(word) for word in words[3:8])
    return dict(row, unclocked=False, gate_clock=gate_clock, sink_min=sink_min, sink_mean=sink_mean,
                sink_max=sink_max, lead=lead, slack=slack(words[8]))


def read_side(path, side):
    columns, parse, width = (MODEL_COLUMNS, parse_model, 4) if side == "model" else (BUILT_COLUMNS, parse_built, None)
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise MeasureError(f"cannot read {path} ({error.strerror})")
    if lines and lines[-1] == "":
        lines.pop()
    result = dict(path=path, rows={}, settings=None, database=None, spef=None)
    header = {}
    end = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if end is not None:
            raise MeasureError(f"{where}: line after the end line: {line!r}")
        words = line.split()
        if line.startswith("#"):
            key = words[1] if len(words) > 1 else ""
            if line == columns:
                header["columns"] = True
            elif key == "side" and len(words) == 3:
                if words[2] != side:
                    raise MeasureError(f"{where}: {words[2]} side where {side} was expected")
                header["side"] = True
            elif key in ("database", "spef") and len(words) == 3:
                result[key] = words[2]
            elif key == "settings" and len(words) == 6 and side == "model":
                try:
                    result["settings"] = tuple(float(word) for word in words[2:])
                except ValueError:
                    raise MeasureError(f"{where}: unparsed line: {line!r}")
            elif key == "end" and len(words) == 4 and words[3] == "gates" and words[2].isdigit():
                end = int(words[2])
            else:
                raise MeasureError(f"{where}: unparsed line: {line!r}")
            continue
        if "columns" not in header or "side" not in header:
            raise MeasureError(f"{where}: gate before the header")
        try:
            if width is not None and len(words) != width + 1:
                raise ValueError("column count")
            row = parse(words[1:])
        except (ValueError, IndexError):
            raise MeasureError(f"{where}: unparsed line: {line!r}")
        if words[0] in result["rows"]:
            raise MeasureError(f"{where}: gate {words[0]} written twice")
        result["rows"][words[0]] = row
    if end is None:
        raise MeasureError(f"{path}: no end line, so the session did not finish")
    if end != len(result["rows"]):
        raise MeasureError(f"{path}: end line names {end} gates, file holds {len(result['rows'])}")
    if not result["rows"]:
        raise MeasureError(f"{path}: no gate")
    if side == "model" and result["settings"] is None:
        raise MeasureError(f"{path}: no settings line")
    if result["database"] is None or (side == "built" and result["spef"] is None):
        raise MeasureError(f"{path}: header does not name its inputs")
    return result


def one_side_only(sides):
    names = [set(side["rows"]) for side in sides]
    union = set().union(*names)
    missing = []
    for side, present in zip(sides, names):
        for gate in sorted(union - present):
            missing.append(f"{gate} not in {side['path']}")
    return missing


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def spread(values):
    return f"{statistics.stdev(values):.1f}" if len(values) > 1 else "-"


def compare(model, routed, built):
    if model["settings"] != routed["settings"]:
        raise MeasureError(f"model settings differ between {model['path']} and {routed['path']}")
    missing = one_side_only([model, routed, built])
    if missing:
        listed = "; ".join(missing[:5]) + (f"; and {len(missing) - 5} more" if len(missing) > 5 else "")
        raise MeasureError(f"gates on one side only ({len(missing)}): {listed}")
    unclocked = sorted(gate for gate, row in built["rows"].items() if row["unclocked"])
    if unclocked:
        raise MeasureError(f"gates without a clock pin or clock pins behind them ({len(unclocked)}): "
                           + " ".join(unclocked[:5]))

    gate_delay, level_delay, direct_sinks, fanout = model["settings"]
    rows = []
    for gate, tree in built["rows"].items():
        assumed = model["rows"][gate]
        on_routed = routed["rows"][gate]
        difference = None
        if on_routed["slack"] is not None and tree["slack"] is not None:
            difference = on_routed["slack"] - tree["slack"]
        if tree["buffers"] == 0:
            group = 0
        elif tree["macros"] == tree["sinks"]:
            group = 1
        elif assumed["levels"] == 0:
            group = 2
        else:
            group = 3
        rows.append(dict(gate=gate, group=group, sinks=assumed["sinks"], levels=assumed["levels"],
                         assumed=assumed["lead"], routed_assumed=on_routed["lead"], actual=tree["lead"],
                         error=assumed["lead"] - tree["lead"], buffers=tree["buffers"], built_sinks=tree["sinks"],
                         estimate=on_routed["slack"], routed=tree["slack"], difference=difference))

    print(f"placement        {model['database']}")
    print(f"routed netlist   {routed['database']}")
    print(f"built tree       {built['database']}")
    print(f"extraction       {built['spef']}")
    print(f"model            {gate_delay:g} ps, {level_delay:g} ps a level for each factor of {fanout:g} "
          f"above {direct_sinks:g} clock pins")
    same = sum(1 for row in rows if row["assumed"] == row["routed_assumed"])
    print(f"gates            {len(rows)} compared, {same} with the same assumed lead on the routed netlist")

    errors = [row["error"] for row in rows]
    late = [row for row in rows if row["error"] < 0]
    earliest = max(rows, key=lambda row: row["error"])
    latest = min(rows, key=lambda row: row["error"])
    print(f"error (ps)       mean {statistics.fmean(errors):+.1f} sd {spread(errors)} "
          f"most early {earliest['error']:+.1f} most late {latest['error']:+.1f} ({latest['gate']})")
    print(f"late gates       {len(late)}, under -10 ps {sum(1 for e in errors if e < -10)}, "
          f"under -20 ps {sum(1 for e in errors if e < -20)}")

    print()
    print("Gates by how the tree clocked them, error in ps")
    labels = ["no tree buffer behind the gate", "macro gates (macro clock pins only)",
              f"up to {direct_sinks:g} clock pins, buffered", f"more than {direct_sinks:g} clock pins, buffered"]
    print(f"  {'group':<40} {'gates':>5}  {'error':>16}  {'late':>4}")
    for group, label in enumerate(labels):
        members = [row["error"] for row in rows if row["group"] == group]
        if members:
            print(f"  {label:<40} {len(members):5d}  {min(members):+7.1f} to {max(members):+6.1f}  "
                  f"{sum(1 for e in members if e < 0):4d}")
        else:
            print(f"  {label:<40} {0:5d}  {'-':>16}  {0:4d}")

    print()
    print("Gates by the model's levels, lead in ps")
    for levels in sorted({row["levels"] for row in rows}):
        group = [row for row in rows if row["levels"] == levels]
        actual = [row["actual"] for row in group]
        error = [row["error"] for row in group]
        print(f"  levels {levels}: {len(group):4d} gates, sinks {min(r['sinks'] for r in group)} to "
              f"{max(r['sinks'] for r in group)}, assumed {group[0]['assumed']:.0f}, actual {min(actual):.1f} to "
              f"{max(actual):.1f}, error {min(error):+.1f} to {max(error):+.1f}, late {sum(1 for e in error if e < 0)}")

    print()
    print("Gates by the tree's buffer levels, error in ps")
    for buffers in sorted({row["buffers"] for row in rows}):
        error = [row["error"] for row in rows if row["buffers"] == buffers]
        print(f"  {buffers} buffer levels: {len(error):4d} gates, error {min(error):+.1f} to {max(error):+.1f}, "
              f"late {sum(1 for e in error if e < 0)}")

    print()
    print(f"Latest gates, {min(len(late), 6)} of {len(late)}, in ps")
    for row in sorted(late, key=lambda row: row["error"])[:6]:
        print(f"  {row['error']:+6.1f}  {row['gate']}  sinks {row['sinks']} (buffer levels {row['buffers']}), "
              f"assumed {row['assumed']:.0f}, actual {row['actual']:.1f}, enable slack estimated "
              f"{shown(row['estimate'])}, routed {shown(row['routed'])}")

    print()
    timed = [row for row in rows if row["difference"] is not None]
    print(f"Enable setup slack, placement's estimate on the routed netlist less routed, {len(timed)} gates timed "
          f"on both, {len(rows) - len(timed)} untimed")
    if timed:
        differences = [row["difference"] for row in timed]
        print(f"  difference (ps)  mean {statistics.fmean(differences):+.1f} sd {spread(differences)} "
              f"min {min(differences):+.1f} max {max(differences):+.1f}")
        for row in sorted(timed, key=lambda row: row["routed"])[:4]:
            print(f"  least routed   {row['routed']:7.1f} estimated {row['estimate']:7.1f} "
                  f"difference {row['difference']:+6.1f} lead error {row['error']:+6.1f}  {row['gate']}")
        for row in sorted(timed, key=lambda row: -row["difference"])[:3]:
            print(f"  most optimistic difference {row['difference']:+6.1f} routed {row['routed']:7.1f} "
                  f"lead error {row['error']:+6.1f}  {row['gate']}")
    late_timed = [row for row in late if row["routed"] is not None]
    if late_timed:
        least = min(late_timed, key=lambda row: row["routed"])
        print(f"  least routed enable slack of a late gate {least['routed']:.1f} ps ({least['gate']})")

    lateness = f"{len(late)} late by up to {-latest['error']:.1f} ps ({latest['gate']})" if late else "none late"
    print(f"gate_lead: {len(rows)} gates, error mean {statistics.fmean(errors):+.1f} ps sd {spread(errors)} ps, "
          f"most early {earliest['error']:+.1f} ps, {lateness}")


def main():
    parser = argparse.ArgumentParser(description="Clock gates' assumed lead against the built tree's")
    parser.add_argument("--model", required=True, help="model side on the placement database")
    parser.add_argument("--routed", required=True, help="model side on the final database")
    parser.add_argument("--built", required=True, help="built side on the final database")
    args = parser.parse_args()
    try:
        compare(read_side(args.model, "model"), read_side(args.routed, "model"), read_side(args.built, "built"))
    except MeasureError as error:
        print(f"gate_lead: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
