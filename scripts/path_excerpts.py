#!/usr/bin/env python3
# ============================================================================
# path_excerpts.py : worst paths of the flat timing, as a short report
# ============================================================================
# Reads the path reports that flat_timing.py writes for each session
# (MODE_CORNER/setup_paths.rpt and hold_paths.rpt, report_checks with the
# clock expanded) and writes the worst setup path in func and shift at SS and
# the worst hold path in func at SS and FF. Where the worst path of a report
# is not in the clock group of clk, the worst path of that group follows it.
# A missing report, a path without a slack line or a report without paths
# fails: nothing is left out in silence.

import argparse
import re
import sys
from pathlib import Path

# (session, report, check)
EXCERPTS = [
    ("func_SS", "setup_paths.rpt", "setup"),
    ("shift_SS", "setup_paths.rpt", "setup"),
    ("func_SS", "hold_paths.rpt", "hold"),
    ("func_FF", "hold_paths.rpt", "hold"),
]
MAIN_GROUP = "clk"
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
GROUP = re.compile(r"^Path Group:\s*(.+?)\s*$")


class ExcerptError(Exception):
    pass


def read_paths(path):
    """The paths of one report_checks file as (slack, group, lines)."""
    if not path.is_file():
        raise ExcerptError(f"no path report {path}")
    paths = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ExcerptError(f"{path}: a path before '{line.strip()}' has no slack line")
            current = {"lines": [], "group": None, "slack": None}
        if current is None:
            if line.strip():
                raise ExcerptError(f"{path}: unparsed line outside a path: '{line}'")
            continue
        current["lines"].append(line)
        match = GROUP.match(line)
        if match:
            current["group"] = match.group(1)
        match = SLACK.match(line)
        if match:
            if current["group"] is None:
                raise ExcerptError(f"{path}: a path has no path group")
            paths.append((float(match.group(1)), current["group"], current["lines"]))
            current = None
    if current is not None:
        raise ExcerptError(f"{path}: the last path has no slack line")
    if not paths:
        raise ExcerptError(f"{path}: no path")
    return paths


def excerpt(flat, session, report, check):
    paths = read_paths(flat / session / report)
    worst = min(paths, key=lambda entry: entry[0])
    chosen = [worst]
    if worst[1] != MAIN_GROUP:
        main = [entry for entry in paths if entry[1] == MAIN_GROUP]
        if not main:
            raise ExcerptError(f"{flat / session / report}: no path of the group {MAIN_GROUP}")
        chosen.append(min(main, key=lambda entry: entry[0]))
    mode, corner = session.split("_")
    lines = []
    for index, (slack, group, body) in enumerate(chosen):
        what = "worst path" if index == 0 else f"worst path of the group {MAIN_GROUP}"
        title = f"{check} in {mode} mode at {corner}: {what}, slack {slack:.2f} ps (group {group})"
        lines += [title, "-" * len(title)]
        lines += body
        lines.append("")
    return lines, worst[0]


CLASS_SESSIONS = ["func_SS", "func_FF"]
CLASS_HEADER = ["class", "check", "state", "slack_ps", "startpoint", "endpoint"]
HOLD_HEADER = ["part", "paths", "with_hold", "worst_slack_ps", "worst_with_hold_ps", "hold_delay_ps",
               "hold_cells", "most_hold_ps", "hold_below_limit", "endpoint"]
CLASS_NAMES = {"spine": "spine flops", "lane": "lane flops", "sram": "SRAMs"}
PART_NAMES = {"lsu_load_in": "lsu_ld_* pins, both directions", "lane_load": "lanes' ld_* pins, both directions",
              "lane_store": "lanes' st_* pins, both directions", "lsu_store_out": "lsu_st_* pins, both directions"}


def read_table(path, header):
    if not path.is_file():
        raise ExcerptError(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise ExcerptError(f"{path}: unexpected header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ExcerptError(f"{path}: unparsed line '{line}'")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise ExcerptError(f"{path}: no rows")
    return rows


def number(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ExcerptError(f"{path}: unparsed figure '{text}'")


def class_tables(flat):
    lines = ["Path classes between the clock's groups (func mode): worst setup and hold slack, ps",
             "-" * 82]
    rows = {}
    for session in CLASS_SESSIONS:
        path = flat / session / "classes.tsv"
        for row in read_table(path, CLASS_HEADER):
            if row["state"] not in ("path", "none"):
                raise ExcerptError(f"{path}: unknown state '{row['state']}'")
            number(row["slack_ps"], path)
            rows[(row["class"], row["check"], session)] = row
    classes = sorted({key[0] for key in rows}, key=lambda name: list(rows).index((name, "max", CLASS_SESSIONS[0])))
    lines.append(f"{'From':<12} {'To':<12} {'Setup SS':>9} {'Hold SS':>9} {'Hold FF':>9}  Worst hold path at FF")
    for name in classes:
        source, _, target = name.partition(">")
        cells = []
        for check, session in (("max", "func_SS"), ("min", "func_SS"), ("min", "func_FF")):
            row = rows.get((name, check, session))
            if row is None:
                raise ExcerptError(f"no {check} row of the class {name} in {session}")
            cells.append("no path" if row["state"] == "none" else row["slack_ps"])
        worst = rows[(name, "min", "func_FF")]
        where = "-" if worst["state"] == "none" else f"{worst['startpoint']} -> {worst['endpoint']}"
        lines.append(f"{CLASS_NAMES.get(source, source):<12} {CLASS_NAMES.get(target, target):<12} "
                     f"{cells[0]:>9} {cells[1]:>9} {cells[2]:>9}  {where}")
    lines.append("")
    return lines


def hold_tables(flat):
    lines = ["Hold buffers on the setup paths of the load/store interface (func mode)",
             "-" * 71,
             "Paths: the worst setup path to each endpoint through the part, up to 400. With hold: those",
             "that pass a cell of hold repair (hold<N>). Worst with hold: the worst setup slack among them,",
             "and the delay of its hold cells. Most hold: the largest hold-cell delay on any of the paths.",
             "Below 150: the paths with hold cells and less than 150 ps of setup slack.",
             ""]
    for session in CLASS_SESSIONS:
        path = flat / session / "holdbuf.tsv"
        lines.append(f"Session {session}")
        lines.append(f"{'Part':<40} {'Paths':>5} {'With hold':>9} {'Worst':>8} {'Worst with hold':>15} "
                     f"{'Its hold':>8} {'Most hold':>9} {'Below 150':>9}")
        for row in read_table(path, HOLD_HEADER):
            for key in ("worst_slack_ps", "worst_with_hold_ps", "hold_delay_ps", "most_hold_ps"):
                number(row[key], path)
            lines.append(f"{PART_NAMES.get(row['part'], row['part']):<40} {row['paths']:>5} {row['with_hold']:>9} "
                         f"{row['worst_slack_ps']:>8} {row['worst_with_hold_ps']:>15} {row['hold_delay_ps']:>8} "
                         f"{row['most_hold_ps']:>9} {row['hold_below_limit']:>9}")
        lines.append("")
    return lines


PORT_HEADER = ["group", "direction", "check", "state", "slack_ps", "startpoint", "endpoint"]
PORT_NAMES = {"sequencer_in": "seq_op_*, rst_n (in)", "sequencer_out": "seq_op_ready, seq_cmp_* (out)",
              "load_store_in": "lsu_ld_* in, lsu_st_ready", "load_store_out": "lsu_ld_ready, lsu_st_* out",
              "ring_in": "ring_rst_n, ring_in_* (in)", "ring_out": "ring_out_* (out)"}


def port_tables(flat):
    lines = ["Port groups of the cluster (func mode): worst setup and hold slack, ps",
             "-" * 70]
    rows = {}
    for session in CLASS_SESSIONS:
        path = flat / session / "ports.tsv"
        for row in read_table(path, PORT_HEADER):
            if row["state"] != "path":
                raise ExcerptError(f"{path}: no path for the port group {row['group']}")
            number(row["slack_ps"], path)
            rows[(row["group"], row["check"], session)] = row
    groups = list(dict.fromkeys(key[0] for key in rows))
    lines.append(f"{'Ports':<30} {'Setup SS':>9} {'Hold SS':>9} {'Hold FF':>9}  Worst setup path at SS")
    for group in groups:
        cells = []
        for check, session in (("max", "func_SS"), ("min", "func_SS"), ("min", "func_FF")):
            row = rows.get((group, check, session))
            if row is None:
                raise ExcerptError(f"no {check} row of the port group {group} in {session}")
            cells.append(row["slack_ps"])
        worst = rows[(group, "max", "func_SS")]
        lines.append(f"{PORT_NAMES.get(group, group):<30} {cells[0]:>9} {cells[1]:>9} {cells[2]:>9}  "
                     f"{worst['startpoint']} -> {worst['endpoint']}")
    lines.append("")
    return lines


NOHOLD_HEADER = ["part", "endpoint", "slack_ps", "hold_cells_ps", "without_ps"]


def nohold_tables(flat):
    lines = ["Hold at the lane boundary without its hold cells (func mode), ps",
             "-" * 64,
             "Worst hold path to each endpoint through the lanes' port group (up to 3000). Without: its",
             "slack less the delay of its hold cells, an estimate with loads and wires unchanged.",
             ""]
    for session in CLASS_SESSIONS:
        path = flat / session / "nohold.tsv"
        groups = {}
        for row in read_table(path, NOHOLD_HEADER):
            for key in ("slack_ps", "hold_cells_ps", "without_ps"):
                number(row[key], path)
            groups.setdefault(row["part"], []).append(row)
        lines.append(f"Session {session}")
        lines.append(f"{'Lane pins':<11} {'Paths':>5} {'With cells':>10} {'Worst':>8} {'Most cells':>10} "
                     f"{'Worst without':>13} {'Below 0':>7}")
        for part, rows in groups.items():
            worst = min(float(row["slack_ps"]) for row in rows)
            most = max(float(row["hold_cells_ps"]) for row in rows)
            without = min(float(row["without_ps"]) for row in rows)
            cells = sum(1 for row in rows if float(row["hold_cells_ps"]) > 0)
            below = sum(1 for row in rows if float(row["without_ps"]) < 0)
            lines.append(f"{part:<11} {len(rows):>5} {cells:>10} {worst:>8.2f} {most:>10.2f} "
                         f"{without:>13.2f} {below:>7}")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat_timing.py's output folder")
    parser.add_argument("--out", required=True, help="the report to write")
    parser.add_argument("--run", required=True, help="the run that made the databases, named in the report")
    arguments = parser.parse_args()
    flat = Path(arguments.flat)
    header = ["Worst paths of the flat timing of agogo_vpu with every vpu_lane linked from its netlist",
              f"Run: {arguments.run}",
              f"Made by scripts/path_excerpts.py from the path reports in {flat}",
              "(scripts/flat_timing.py: extracted parasitics of both levels, one sta session a mode and corner).",
              "Times in ps.",
              ""]
    summary = []
    body = []
    try:
        for session, report, check in EXCERPTS:
            lines, worst = excerpt(flat, session, report, check)
            summary.append(f"{check:<6} {session:<9} worst slack {worst:9.2f} ps")
            body += lines + [""]
        body = port_tables(flat) + class_tables(flat) + hold_tables(flat) + nohold_tables(flat) + body
    except ExcerptError as error:
        print(f"path excerpts: FAIL: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text("\n".join(header + summary + [""] + body).rstrip() + "\n")
    print(f"path excerpts: {arguments.out}")
    for line in summary:
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
