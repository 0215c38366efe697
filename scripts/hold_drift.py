#!/usr/bin/env python3
# ============================================================================
# hold_drift.py : hold slack change from clock tree to routed database
# ============================================================================

import argparse
import collections
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

LEVELS = {"lane": "vpu_lane", "top": "agogo_vpu"}
CORNERS = {"fast": "FF", "slow": "SS"}
SESSION_HOURS = 2
NEAR_CRITICAL_PS = 30.0
PERCENTILES = [99.0, 99.9]

# Unmatched endpoints beyond this share of either table fail the check.
UNMATCHED_SHARE = 0.01

# Warnings that the flow's own stages print too: the kit's FF and SS Liberty
# files differ in a few arcs (STA-1111), and the lane reads the SRAM's one
# view for both corners (STA-1140). Any other warning or error fails a
# session.
KNOWN_WARNINGS = {"STA-1111", "STA-1140"}

# The fixed date that OpenROAD's estimate_parasitics writes into its SPEF.
ESTIMATE_DATE = "11:11:11 Fri 11 11, 1111"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def flow_margin(level):
    """HOLD_SLACK_MARGIN of the level's flow settings, in ps."""
    config = ROOT / "flow" / LEVELS[level] / "config.mk"
    found = re.search(r"^export\s+HOLD_SLACK_MARGIN\s*=\s*(\S+)\s*$", config.read_text(), re.MULTILINE)
    if not found:
        raise CheckError(f"no HOLD_SLACK_MARGIN in {config}")
    return float(found.group(1))


def spef_design(path):
    """The design that a SPEF file names, from a header that an extraction wrote."""
    header = {}
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef):
            found = re.match(r"^\*(\w+)\s+(.*)$", line.strip())
            if found:
                header[found.group(1)] = found.group(2).strip().strip('"')
            if number > 50 or line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
    if "DESIGN" not in header:
        raise CheckError(f"{path}: no *DESIGN in the SPEF header")
    if header.get("DATE") == ESTIMATE_DATE or "estimate_parasitics" in header.get("PROGRAM", ""):
        raise CheckError(f"{path} is a placement estimate, not extracted parasitics")
    return header["DESIGN"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def level_inputs(arguments, level):
    """Databases and SPEF files of a level, checked before any session starts."""
    design = LEVELS[level]
    margin = getattr(arguments, f"{level}_margin")
    inputs = {"design": design, "margin": flow_margin(level) if margin is None else margin, "stages": {}}
    sdc = Path(getattr(arguments, f"{level}_sdc"))
    if not sdc.is_file():
        raise CheckError(f"no constraints {sdc}")
    inputs["sdc"] = sdc.resolve()
    for stage in ("cts", "grt", "routed"):
        value = getattr(arguments, f"{level}_{stage}")
        if value is None:
            continue
        path = Path(value)
        if not path.is_file():
            raise CheckError(f"no database {path}")
        inputs["stages"][stage] = path.resolve()
    for stage in ("cts", "routed"):
        if stage not in inputs["stages"]:
            raise CheckError(f"no {stage} database given for {design}")

    folder = Path(getattr(arguments, f"{level}_parasitics"))
    inputs["spef"] = {}
    for corner, name in CORNERS.items():
        spef = folder / f"{name}.spef"
        if not spef.is_file():
            raise CheckError(f"no parasitics {spef}")
        found = spef_design(spef)
        if found != design:
            raise CheckError(f"{spef} is of {found}, not {design}")
        inputs["spef"][corner] = spef.resolve()

    # The sign-off folder keeps the database that its SPEF was extracted from.
    layout = folder.parent / "layout" / "final.odb"
    inputs["same_as_signoff"] = None
    if layout.is_file():
        inputs["same_as_signoff"] = digest(layout) == digest(inputs["stages"]["routed"])

    if level == "top":
        for corner in CORNERS:
            view = Path(arguments.views) / f"vpu_lane_{corner}.lib"
            if not view.is_file():
                raise CheckError(f"no lane timing view {view}")
    return inputs


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
FORMS = {"session": 5, "unannotated_drivers": 2, "cells": 2, "slack": 4, "endpoints": 3, "worst": 3,
         "changed_cells": 6, "changed_endpoints": 3, "repaired": 2, "held": 4, "complete": 2}
NUMBERS = {"slack": [3], "held": [3], "endpoints": [2], "worst": [2], "cells": [1], "unannotated_drivers": [1],
           "changed_cells": [1, 2, 3, 4, 5], "changed_endpoints": [1, 2], "complete": [1]}
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def read_table(path):
    """The session's table, every line checked against its form."""
    table = {"slack": {corner: {} for corner in CORNERS}, "held": {corner: {} for corner in CORNERS},
             "repaired": set(), "endpoints": {}, "worst": {}}
    if not path.is_file():
        raise CheckError(f"no table {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FORMS or len(fields) != FORMS[kind] or "" in fields:
            raise CheckError(f"{path} line {number}: unparsed line '{line}'")
        if any(not NUMBER.fullmatch(fields[i]) for i in NUMBERS.get(kind, [])):
            raise CheckError(f"{path} line {number}: unparsed line '{line}'")
        if kind in ("slack", "held", "endpoints", "worst") and fields[1] not in CORNERS:
            raise CheckError(f"{path} line {number}: unknown corner in '{line}'")
        if kind in ("slack", "held"):
            table[kind][fields[1]][fields[2]] = float(fields[3])
        elif kind in ("endpoints", "worst"):
            table[kind][fields[1]] = float(fields[2])
        elif kind == "repaired":
            table["repaired"].add(fields[1])
        elif kind == "session":
            table["session"] = fields[1:]
        elif kind in ("changed_cells", "changed_endpoints"):
            table[kind] = [int(value) for value in fields[1:]]
        elif kind == "complete":
            table[kind] = fields[1]
        else:
            table[kind] = int(fields[1])
    return table


def session(level, stage, inputs, arguments, out, reference=None):
    """One openroad session through the flow's run target; its table, or the reasons it failed."""
    folder = out / level / stage
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    parasitics = {"cts": "placement", "grt": "global_route", "routed": "extracted"}[stage]

    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SDC_MODE", "SIGNOFF_MODE", "SDC_VIEW", "SDC_SCAN_EN_FREE",
                                  "MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment.update(
        HOLD_DRIFT_ODB=str(inputs["stages"][stage]),
        HOLD_DRIFT_PARASITICS=parasitics,
        HOLD_DRIFT_OUT=str(folder.resolve()),
        HOLD_DRIFT_REFERENCE=str(reference.resolve()) if reference else "",
        SDC_MODE="func")
    for corner, spef in inputs["spef"].items():
        environment[f"HOLD_DRIFT_SPEF_{corner.upper()}"] = str(spef)
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={ROOT / 'flow' / inputs['design'] / 'config.mk'}",
               f"WORK_HOME={(out / level / 'work').resolve()}",
               f"NUM_CORES={arguments.threads}", f"FLOW_SDC_FILE={inputs['sdc']}"]
    if level == "top":
        command.append(f"LANE_VIEWS={Path(arguments.views).resolve()}")
    command += ["run", f"RUN_SCRIPT={ROOT / 'scripts' / 'hold_drift.tcl'}", f"RUN_LOG_NAME_STEM=hold_drift_{stage}"]

    start = time.time()
    log_path = folder / "session.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_HOURS * 3600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {SESSION_HOURS} h"
    except OSError as error:
        code = str(error)
    seconds = round(time.time() - start, 1)

    problems = []
    if code != 0:
        problems.append(f"make ended with {code}")
    for line in log_path.read_text(errors="replace").splitlines():
        found = re.match(r"^\[WARNING ([A-Z]+-\d+)\]", line)
        if (found and found.group(1) not in KNOWN_WARNINGS) or re.match(r"^(Error|\[ERROR)", line):
            problems.append(line.strip())
    table = {}
    try:
        table = read_table(folder / "slack.tsv")
    except CheckError as error:
        problems.append(str(error))
    if table.get("complete") != "1":
        problems.append("the session did not finish")
    else:
        expected = [inputs["stages"][stage].name, parasitics, "func"]
        if table["session"][:3] != expected:
            problems.append(f"the session read {' '.join(table['session'][:3])}, not {' '.join(expected)}")
        if table["unannotated_drivers"]:
            problems.append(f"{table['unannotated_drivers']} drivers with loads have no parasitics")
        for corner in CORNERS:
            if table["endpoints"].get(corner) != len(table["slack"][corner]):
                problems.append(f"endpoint count at {corner} does not match its slack lines")
        if reference and "changed_cells" not in table:
            problems.append("no count of changed cells")
    return {"seconds": seconds, "table": table, "problems": problems[:20], "folder": folder,
            "parasitics": parasitics}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def rank(values, percent):
    """Nearest-rank percentile of a list: the smallest value with at least percent of the list at or below it."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(percent / 100.0 * len(ordered)) - 1)]


def drop_figures(drops):
    """Count, worst drop, percentile drops, median and largest rise of a list of drops (ps, positive = lost)."""
    if not drops:
        return None
    figures = {"count": len(drops), "worst": max(drops), "median": rank(drops, 50.0), "rise": -min(drops),
               "mean": sum(drops) / len(drops)}
    for percent in PERCENTILES:
        figures[percent] = rank(drops, percent)
    return figures


def pin_kind(name):
    """The pin or port name of an endpoint without its bit index, such as D or wmask_in."""
    return re.sub(r"\[\d+\]", "", name.rsplit("/", 1)[-1])


def level_figures(level, inputs, sessions, near):
    """Per corner: matched endpoints, drop figures of every stage pair, and the routed counts."""
    cts = sessions["cts"]["table"]
    routed = sessions["routed"]["table"]
    grt = sessions["grt"]["table"] if "grt" in sessions else None
    margin = inputs["margin"]
    repaired = routed["repaired"]
    figures = {}
    for corner in CORNERS:
        before = cts["slack"][corner]
        after = routed["slack"][corner]
        matched = sorted(set(before) & set(after))
        only_cts = sorted(set(before) - set(after))
        only_routed = sorted(set(after) - set(before))
        if not matched:
            raise CheckError(f"{LEVELS[level]} {corner}: no endpoint matched between the databases")
        for names, side in ((only_cts, before), (only_routed, after)):
            if len(names) > UNMATCHED_SHARE * len(side):
                raise CheckError(f"{LEVELS[level]} {corner}: {len(names)} of {len(side)} endpoints unmatched, "
                                 f"such as {names[0]}")

        # Endpoints behind hold cells added after the tree are taken at
        # their slack less those cells, and endpoints behind other repair
        # are left out.
        held = routed["held"][corner]
        kept = [n for n in matched if n not in repaired]
        adjusted = {n: held.get(n, after[n]) for n in kept}
        critical = [n for n in kept if before[n] < near]
        critical_all = [n for n in matched if before[n] < near]
        critical_repaired = [n for n in critical_all if n in repaired]
        row = {
            "matched": len(matched), "only_cts": len(only_cts), "only_routed": len(only_routed),
            "held": sum(1 for n in kept if n in held), "held_critical": sum(1 for n in critical if n in held),
            "repaired": len(matched) - len(kept), "repaired_critical": len(critical_repaired),
            "all": drop_figures([before[n] - adjusted[n] for n in kept]),
            "critical": drop_figures([before[n] - adjusted[n] for n in critical]),
            "critical_drops": [before[n] - adjusted[n] for n in critical],
            "all_raw": drop_figures([before[n] - after[n] for n in matched]),
            "critical_raw": drop_figures([before[n] - after[n] for n in critical_all]),
            "critical_repaired_raw": drop_figures([before[n] - after[n] for n in critical_repaired]),
            "below_zero": sum(1 for n in matched if after[n] < 0),
            "below_margin": sum(1 for n in matched if after[n] < margin),
            "cts_worst": cts["worst"][corner], "routed_worst": routed["worst"][corner],
        }
        if critical:
            name = max(critical, key=lambda n: before[n] - adjusted[n])
            row["worst_detail"] = (name, before[name], after[name], adjusted[name])
        over = [n for n in critical if before[n] - adjusted[n] > margin]
        row["over_margin"] = (len(over), collections.Counter(pin_kind(n) for n in over).most_common(6))
        if grt:
            middle = grt["slack"][corner]
            middle_held = grt["held"][corner]
            staged = [n for n in kept if n in middle]
            row["cts_grt"] = drop_figures([before[n] - middle_held.get(n, middle[n])
                                           for n in staged if before[n] < near])
            # Hold cells that the ECO stage adds after global route stay in
            # this row; the report counts them.
            row["grt_routed"] = drop_figures([middle[n] - after[n] for n in staged if middle[n] < near])
            row["grt_worst"] = grt["worst"][corner]
        figures[corner] = row
    return figures


def suggested(figures, flow_margin):
    """The suggested margin of a level, the 99.9th-percentile drop that it starts from, and its count.

    The 99.9th-percentile drop from the clock tree to the routed database at FF, over the near-critical
    endpoints, rounded up. The post-route ECO stage repairs a hold miss on the routed database within its
    cell limit, and sign-off's hold check judges the result; the margin keeps that repair small. It is not set below the flow's margin of the measured databases when their
    routed database has no hold miss at either corner, since a lower margin is not shown to be safe.
    """
    row = figures.get("fast")
    if row is None or not row.get("critical"):
        raise CheckError("no near-critical endpoint at the fast corner")
    value = row["critical"][99.9]
    margin = max(0, math.ceil(value - 1e-9))
    if all(corner["below_zero"] == 0 for corner in figures.values()):
        margin = max(margin, math.ceil(flow_margin - 1e-9))
    return margin, value, row["critical"]["count"]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def ps(value):
    return f"{value:.1f}"


def drop_line(label, figures):
    if figures is None:
        return f"  {label:<40} {0:>6}"
    return (f"  {label:<40} {figures['count']:>6} {ps(figures['worst']):>7} {ps(figures[99.9]):>7} "
            f"{ps(figures[99.0]):>7} {ps(figures['median']):>7} {ps(figures['mean']):>7} {ps(figures['rise']):>7}")


def report(arguments, inputs, sessions, figures, near):
    lines = [
        "Hold slack change from the clock tree to the routed database",
        "",
        "Each database was timed in one openroad session through the flow's run target (make -C "
        f"{FLOW_HOME} run)",
        f"with the level's flow settings and libraries, both corners and {arguments.threads} threads. The SDC "
        "named below was read",
        "in func mode (SDC_MODE=func, SDC_SCAN_EN_FREE as the flow sets it) with the tree declared built",
        "(::clock_tree_built), so the port delays refer to each database's own mean register arrival.",
        "Slack is the worst hold slack of each timed endpoint over its path groups. Drop is the slack after",
        "the clock tree less the routed slack (positive when slack is lost), and rise is the largest gain.",
        "",
        "Cells added or resized after the clock tree are repair, at global route or at the post-route ECO",
        "stage. Endpoints behind hold cells added then are counted with their routed slack less the delay",
        "of those cells on their worst hold paths (up to 10 each), since the repair picked them for a low",
        "slack. Endpoints behind any other added or resized cell (slew, wire and setup repair) are left out",
        "of the drop figures and counted apart. Raw rows take every matched endpoint as it is.",
        "",
    ]
    section = 1
    for level, level_inputs in inputs.items():
        design = level_inputs["design"]
        run = sessions[level]
        lines += [f"{section} {design}", ""]
        section += 1
        for stage in ("cts", "grt", "routed"):
            if stage in run:
                entry = run[stage]
                source = {"placement": "placement estimate", "global_route": "global route estimate",
                          "extracted": "extracted SPEF"}[entry["parasitics"]]
                lines.append(f"  {stage:<7} {level_inputs['stages'][stage]}")
                lines.append(f"  {'':<7} {source}, {entry['seconds']} s, {entry['table']['cells']} cells")
            else:
                lines.append(f"  {stage:<7} not run (no database given)")
        for corner, spef in level_inputs["spef"].items():
            lines.append(f"  {'SPEF':<7} {spef} ({corner})")
        lines.append(f"  {'SDC':<7} {level_inputs['sdc']}")
        if level_inputs["same_as_signoff"] is not None:
            lines.append(f"  The routed database is {'' if level_inputs['same_as_signoff'] else 'not '}"
                         f"identical to sign-off's layout/final.odb.")
        hold, added, physical, resized, removed = run["routed"]["table"]["changed_cells"]
        lines.append(f"  Cells since the clock tree: {hold} hold cells and {added} other cells added, "
                     f"{resized} resized, {removed} removed, {physical} fill cells added.")
        if "grt" in run:
            later = hold - run["grt"]["table"]["changed_cells"][0]
            lines.append(f"  Hold cells added after global route: {later}"
                         + (" (kept in the row from global route to routed)." if later else "."))
        lines.append(f"  Flow hold margin (HOLD_SLACK_MARGIN): {level_inputs['margin']:g} ps")
        lines.append("")

        for corner in CORNERS:
            row = figures[level][corner]
            lines += [
                f"  {corner} corner ({CORNERS[corner]}): {row['matched']} endpoints matched, "
                f"{row['only_cts']} only after the tree, {row['only_routed']} only routed",
                f"  behind hold cells: {row['held']} ({row['held_critical']} near-critical); behind other "
                f"repair, left out: {row['repaired']} ({row['repaired_critical']} near-critical)",
                f"  worst hold slack: clock tree {row['cts_worst']:.2f} ps"
                + (f", global route {row['grt_worst']:.2f} ps" if "grt_worst" in row else "")
                + f", routed {row['routed_worst']:.2f} ps",
                f"  routed endpoints below 0 ps: {row['below_zero']}, below the {level_inputs['margin']:g} ps "
                f"margin: {row['below_margin']}",
                "",
                f"  {'Drop in ps':<40} {'Count':>6} {'Worst':>7} {'99.9%':>7} {'99%':>7} {'Median':>7} "
                f"{'Mean':>7} {'Rise':>7}",
                drop_line("all endpoints", row["all"]),
                drop_line(f"near-critical (tree slack < {near:g} ps)", row["critical"]),
            ]
            if "cts_grt" in row:
                lines += [drop_line("near-critical, tree to global route", row["cts_grt"]),
                          drop_line("near-critical, global route to routed", row["grt_routed"])]
            lines += [drop_line("all endpoints, raw", row["all_raw"]),
                      drop_line("near-critical, raw", row["critical_raw"]),
                      drop_line("near-critical behind other repair, raw", row["critical_repaired_raw"])]
            count, kinds = row["over_margin"]
            lines.append(f"  near-critical drops over the {level_inputs['margin']:g} ps margin: {count}"
                         + (" (" + ", ".join(f"{kind} {number}" for kind, number in kinds) + ")" if kinds else ""))
            if row.get("worst_detail"):
                name, before, after, adjusted = row["worst_detail"]
                lines.append(f"  largest near-critical drop: {name}, {ps(before)} ps after the tree, "
                             f"{ps(after)} ps routed" + ("" if adjusted == after else
                                                         f", {ps(adjusted)} ps less its hold cells"))
            lines.append("")

        margin, value, count = suggested(figures[level], inputs[level]["margin"])
        lines += [f"  Suggested margin for {design}: {margin} ps (99.9th-percentile drop {ps(value)} ps from the tree "
                  f"to routed, over {count} near-critical endpoints at FF)", ""]

    overall = {level: suggested(figures[level], inputs[level]["margin"])[0] for level in inputs}
    lines += [
        f"{section} Suggested hold margin",
        "",
        "Rule: the margin of each level is the",
        "99.9th-percentile drop (nearest rank) from the clock tree to the routed database at FF, over the",
        f"endpoints with less than {near:g} ps of hold slack after the tree, rounded up to a whole ps. It is",
        "not set below the flow's margin of the measured databases where their routed database has no hold",
        "miss at either corner: a lower margin is not shown to be safe. An endpoint whose drop is larger",
        "and that misses hold on the routed database is left to the post-route ECO stage (at most 100",
        "changed cells), and sign-off's hold check judges the result.",
        "",
        "  Suggested HOLD_SLACK_MARGIN: "
        + ", ".join(f"{inputs[level]['design']} {overall[level]} ps (flow {inputs[level]['margin']:g} ps)"
                    for level in inputs),
        "",
        "Not measured: shift mode. Endpoints behind resized cells are left out rather than adjusted, and",
        "the adjustment for a hold cell takes out its cell delay but not the change of wire that came with",
        "it. The lane's SRAM has a typical view only, so the figures of its pins are estimates. The",
        "sessions use the flow's libraries and settings, not sign-off's, so their worst slack can differ",
        "from sign-off's by a few ps.",
    ]
    return lines, overall


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report_path = Path(arguments.report) if arguments.report else out / "hold_drift.rpt"
    report_path.unlink(missing_ok=True)
    if shutil.which("make") is None or shutil.which("openroad") is None:
        raise CheckError("make or openroad is not installed")
    if not (FLOW_HOME / "Makefile").is_file():
        raise CheckError(f"no flow at {FLOW_HOME}")
    inputs = {level: level_inputs(arguments, level) for level in arguments.levels}

    sessions = {}
    for level in arguments.levels:
        sessions[level] = {}
        for stage in ("cts", "grt", "routed"):
            if stage not in inputs[level]["stages"]:
                continue
            reference = None if stage == "cts" else sessions[level]["cts"]["folder"] / "cells.tsv"
            result = session(level, stage, inputs[level], arguments, out, reference)
            sessions[level][stage] = result
            state = "ran" if not result["problems"] else "FAILED"
            print(f"session {LEVELS[level]} {stage}: {state} in {result['seconds']} s")
            for problem in result["problems"]:
                print(f"  {problem}")
            if result["problems"]:
                raise CheckError(f"session {LEVELS[level]} {stage} failed (log {result['folder'] / 'session.log'})")

    near = arguments.near
    figures = {level: level_figures(level, inputs[level], sessions[level], near) for level in arguments.levels}
    write_joined(out, sessions)
    lines, overall = report(arguments, inputs, sessions, figures, near)
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("hold drift: measured, suggested margin "
          + ", ".join(f"{inputs[level]['design']} {overall[level]} ps" for level in inputs) + f", report {report_path}")


def write_joined(out, sessions):
    """Every matched endpoint's slack at each stage, one table per level."""
    for level, run in sessions.items():
        with open(out / f"{LEVELS[level]}_endpoints.tsv", "w") as table:
            table.write("corner\tendpoint\tcts_ps\tgrt_ps\trouted_ps\trouted_less_hold_cells_ps\tother_repair\n")
            repaired = run["routed"]["table"]["repaired"]
            for corner in CORNERS:
                before = run["cts"]["table"]["slack"][corner]
                after = run["routed"]["table"]["slack"][corner]
                middle = run["grt"]["table"]["slack"][corner] if "grt" in run else {}
                held = run["routed"]["table"]["held"][corner]
                for name in sorted(set(before) & set(after)):
                    grt = f"{middle[name]:.3f}" if name in middle else "-"
                    adjusted = f"{held[name]:.3f}" if name in held else "-"
                    table.write(f"{corner}\t{name}\t{before[name]:.3f}\t{grt}\t{after[name]:.3f}\t{adjusted}\t"
                                f"{int(name in repaired)}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="hold slack change from the clock tree to the routed database")
    for level, design in LEVELS.items():
        parser.add_argument(f"--{level}-cts", help=f"{design} after the clock tree (4_cts.odb)")
        parser.add_argument(f"--{level}-grt", help=f"{design} after global route (5_1_grt.odb)")
        parser.add_argument(f"--{level}-routed", help=f"{design} routed (6_final.odb)")
        parser.add_argument(f"--{level}-margin", type=float,
                            help=f"HOLD_SLACK_MARGIN that built {design}'s databases, ps (default: the flow's now)")
        parser.add_argument(f"--{level}-parasitics", help=f"folder of {design}'s extracted SS.spef and FF.spef")
        parser.add_argument(f"--{level}-sdc", default=str(ROOT / "constraints" / f"{design}.sdc"),
                            help=f"{design}'s constraints, those that its databases were built with")
    parser.add_argument("--views", help="folder of the lane's Liberty views, vpu_lane_CORNER.lib, for the top")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="report file (default OUT/hold_drift.rpt)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--near", type=float, default=NEAR_CRITICAL_PS,
                        help="near-critical endpoints have less hold slack than this after the tree, in ps")
    arguments = parser.parse_args()
    for level in arguments.levels:
        if getattr(arguments, f"{level}_parasitics") is None:
            parser.error(f"--{level}-parasitics is needed")
    if "top" in arguments.levels and not arguments.views:
        parser.error("--views is needed for the top")
    try:
        run(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
