#!/usr/bin/env python3
# ============================================================================
# budget_slack.py : slack at the lane boundary against the port budgets
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SRAM_LIBERTY = PLATFORM / "lib" / "NLDM" / "fakeregfile_64x64.lib"

MODES = ["func", "shift"]
CORNERS = {"SS": {"kit": "WC", "view": "slow", "checks": ["max", "min"]},
           "FF": {"kit": "BC", "view": "fast", "checks": ["min"]}}
THRESHOLDS = ["L", "R", "SL"]
LEVELS = {"lane": "vpu_lane", "top": "agogo_vpu"}
SESSION_HOURS = 2

# port groups of doc/budgets.rst, section 1
GROUPS = [
    ("issue",      "in",  ["iss_*", "rst_n"]),
    ("load",       "in",  ["ld_valid", "ld_data*", "ld_present"]),
    ("load",       "out", ["ld_credit"]),
    ("store",      "out", ["st_valid", "st_data*", "st_beat*", "st_active", "st_last"]),
    ("store",      "in",  ["st_credit"]),
    ("scoreboard", "out", ["sb_done*", "sb_phase*", "sb_flags*"]),
    ("scan",       "in",  ["scan_en", "scan_in*"]),
    ("scan",       "out", ["scan_out*"]),
]

# segments of doc/budgets.rst, section 2, with their budgets in ps
FARTHEST_LANES = ["u_lane2", "u_lane5"]
SEGMENTS = [
    ("1", "lsu_ld_* pins to the west load registers", 440),
    ("2", "West load register to the distribution register", 1250),
    ("3", "Distribution register to the farthest lanes", 600),
    ("1 to 3", "West pins to the farthest lanes, rows 1 to 3", None),
    ("4", "Farthest lanes' store outputs to the reorder window", 750),
    ("5", "Output FIFO register to the lsu_st_* pins", 440),
    ("6", "lsu_st_ready pin to the store output clock gates", 440),
]
LOAD_STEPS = ["1", "2", "3"]
MEASURED_STEPS = [step for step, _, budget in SEGMENTS if budget]
WIRE_BUDGET = 440

# OpenSTA's warning on the kit's own Liberty files, which time a few output
# pins against themselves. Every other warning or error fails the session.
KNOWN_WARNINGS = [re.compile(r"Warning 1212: .*asap7sc7p5t_.*timing group from output port")]

# The fixed date that OpenROAD's estimate_parasitics writes into its SPEF.
ESTIMATE_DATE = "11:11:11 Fri 11 11, 1111"
ESTIMATE_PROGRAM = "estimate_parasitics -placement"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def liberty(corner, patched):
    """The kit's cell Liberty of a corner for every threshold voltage, then the SRAM's typical view.

    The sequential files are copies with the clock gate condition dropped (see patch_clock_gates).
    """
    text = (PLATFORM / "config.mk").read_text().replace("\\\n", " ")
    name = f"{CORNERS[corner]['kit']}_NLDM_LIB_FILES_T"
    found = re.search(rf"^export\s+{name}\s*=\s*(.+)$", text, re.MULTILINE)
    if not found:
        raise CheckError(f"{name} not found in {PLATFORM / 'config.mk'}")
    templates = found.group(1).split()
    files = []
    for threshold in THRESHOLDS:
        for template in templates:
            path = template.replace("$(LIB_DIR)", str(PLATFORM / "lib" / "NLDM"))
            files.append(Path(path.replace("PLACEHOLDER", threshold)))
    files.append(SRAM_LIBERTY)
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise CheckError(f"Liberty files missing for {corner}: {missing}")
    return [patch_clock_gates(f, patched) if "_SEQ_" in f.name else f for f in files]


def patch_clock_gates(path, folder):
    """A copy of a sequential Liberty file whose clock gates pass the clock with scan_en at 1.

    The kit puts the condition (ENA) + (!ENA * SE) on the CLK to GCLK arcs of
    its ICG cells, and OpenSTA then stops the clock at every ICG once SE is a
    constant 1, so in the shift mode every flop behind a clock gate would go
    unclocked and untimed. The copy drops that condition and nothing else.
    """
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / path.name
    text, count = re.subn(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$', r"\1", path.read_text(), flags=re.MULTILINE)
    if not count:
        raise CheckError(f"{path}: no clock gate condition to drop")
    target.write_text(text)
    return target


def lane_count():
    text = (ROOT / "rtl" / "top" / "agogo_vpu.sv").read_text()
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
    if not found:
        raise CheckError("LANES not found in the top's RTL")
    return int(found.group(1))


def spef_header(path):
    header = {}
    with open(path, errors="replace") as spef:
        for line in spef:
            found = re.match(r"^\*(\w+)\s+(.*)$", line.strip())
            if found:
                header[found.group(1)] = found.group(2).strip().strip('"')
            if line.startswith("*PORTS") or line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    for key in ("SPEF", "DESIGN", "DIVIDER", "T_UNIT", "C_UNIT", "R_UNIT"):
        if key not in header:
            raise CheckError(f"{path}: no *{key} in the SPEF header")
    return header


def level_inputs(design, netlist, spefs, estimated):
    """A level's netlist and the SPEF of each corner, checked before any session starts."""
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    text = netlist.read_text()
    if not re.search(rf"^module\s+{design}\s*\(", text, re.MULTILINE):
        raise CheckError(f"{netlist} defines no module {design}")

    # A SPEF names the inner nodes of a net NET:1, NET:2 and so on, and
    # OpenSTA reads such a node as a pin when an instance is called NET too.
    instances = set(re.findall(r"^\s*[A-Za-z]\w*\s+\\?(\S+)\s*\(", text, re.MULTILINE))
    nets = set(re.findall(r"^\s*wire\s+\\?(\S+?)\s*;", text, re.MULTILINE))
    shared = sorted(instances & nets)
    if shared:
        raise CheckError(f"{netlist}: {len(shared)} nets share their names with instances, such as {shared[0]}, "
                         f"so their parasitics can't be read")

    estimates = []
    for corner, spef in spefs.items():
        if not spef.is_file():
            raise CheckError(f"no parasitics {spef}")
        header = spef_header(spef)
        if header["DESIGN"] != design:
            raise CheckError(f"{spef} is of {header['DESIGN']}, not {design}")
        if header["DIVIDER"] != "/":
            raise CheckError(f"{spef} divides names with {header['DIVIDER']}, the session reads '/' only")
        if header.get("DATE") == ESTIMATE_DATE or ESTIMATE_PROGRAM in header.get("PROGRAM", ""):
            if not estimated:
                raise CheckError(f"{spef} is a placement estimate, not extracted parasitics")
            estimates.append(corner)
    return {"netlist": netlist, "spef": spefs, "estimates": estimates}


def level_files(arguments, level, corners):
    """Netlist and parasitics from a sign-off folder, or from the flow's final stage."""
    signoff = getattr(arguments, level)
    results = getattr(arguments, f"{level}_results")
    if signoff:
        folder = Path(signoff)
        return folder / "layout" / "final.v", {c: folder / "parasitics" / f"{c}.spef" for c in corners}

    # ASAP7 has one set of extraction rules, so the flow's one SPEF serves
    # every corner.
    folder = Path(results)
    return folder / "6_final.v", {c: folder / "6_final.spef" for c in corners}


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def read_summary(path):
    """The session's figures, every line checked against its form."""
    forms = {"lanes": 2, "unannotated_drivers": 2, "west_registers": 2, "distribution_pins": 2, "complete": 2,
             "slack": 7, "segment": 5, "buffer_cell": 2}
    summary = {"slack": {}, "segment": {}, "buffer_cell": set()}
    if not path.is_file():
        return summary
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in forms or len(fields) != forms[fields[0]] or "" in fields:
            raise CheckError(f"{path} line {number}: unparsed line '{line}'")
        kind = fields[0]
        if kind == "slack":
            _, group, direction, check, slack, start, end = fields
            if check not in ("max", "min") or (slack != "none" and not re.fullmatch(r"-?\d+\.\d+", slack)):
                raise CheckError(f"{path} line {number}: unparsed line '{line}'")
            summary["slack"][(group, direction, check)] = (None if slack == "none" else float(slack), start, end)
        elif kind == "segment":
            _, step, slack, start, end = fields
            if not re.fullmatch(r"-?\d+\.\d+", slack):
                raise CheckError(f"{path} line {number}: unparsed line '{line}'")
            summary["segment"][step] = (float(slack), start, end)
        elif kind == "buffer_cell":
            summary["buffer_cell"].add(fields[1])
        elif kind in ("unannotated_drivers", "west_registers", "distribution_pins"):
            if not fields[1].isdigit():
                raise CheckError(f"{path} line {number}: unparsed line '{line}'")
            summary[kind] = int(fields[1])
        else:
            summary[kind] = fields[1]
    return summary


def session(level, mode, corner, inputs, libraries, out, arguments):
    name = f"{level}_{mode}_{corner}"
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    design = LEVELS[level]
    files = list(libraries[corner])
    if level == "top":
        files.append(Path(arguments.views) / f"vpu_lane_{CORNERS[corner]['view']}.lib")
    groups = " ".join("{%s %s {%s}}" % (group, direction, " ".join(patterns)) for group, direction, patterns in GROUPS)
    sdc = arguments.lane_sdc if level == "lane" else arguments.top_sdc
    segments = level == "top" and mode == "func" and corner == "SS"

    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SDC_SCAN_EN_FREE", "SDC_MODE", "SDC_VIEW", "SIGNOFF_MODE")}
    environment.update(
        BUDGET_LIBERTY=" ".join(str(f) for f in files),
        BUDGET_DESIGN=design,
        BUDGET_NETLIST=str(inputs[level]["netlist"].resolve()),
        BUDGET_SPEF=str(inputs[level]["spef"][corner].resolve()),
        BUDGET_SDC=str(Path(sdc).resolve()),
        BUDGET_GROUPS=groups,
        BUDGET_CHECKS=" ".join(CORNERS[corner]["checks"]),
        BUDGET_LANE_COUNT=str(lane_count()),
        BUDGET_FARTHEST=" ".join(arguments.farthest) if segments else "",
        BUDGET_OUT=str(folder.resolve()),
        SIGNOFF_MODE=mode)
    start = time.time()
    log_path = folder / "session.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([arguments.sta, "-no_splash", "-exit", str(ROOT / "scripts" / "budget_slack.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_HOURS * 3600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = str(error)
    seconds = round(time.time() - start, 1)

    problems = []
    if code != 0:
        problems.append(f"sta ended with {code}")
    for line in log_path.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|Warning|\[ERROR|\[WARNING)", line) and not any(p.search(line) for p in KNOWN_WARNINGS):
            problems.append(line.strip())
    summary = {}
    try:
        summary = read_summary(folder / "summary.tsv")
    except CheckError as error:
        problems.append(str(error))
    if summary.get("complete") != "1":
        problems.append("the session did not finish")
    elif summary.get("unannotated_drivers", 0) > 0:
        problems.append(f"{summary['unannotated_drivers']} drivers with loads have no parasitics")
    for group, direction, _ in GROUPS if summary.get("complete") == "1" else []:
        for check in CORNERS[corner]["checks"]:
            found = summary["slack"].get((group, direction, check))
            if found is None:
                problems.append(f"no figure for {group} {direction} {check}")
            elif found[0] is None:
                problems.append(f"no constrained {check} path at the {group} {direction} ports")
    if segments:
        for step in MEASURED_STEPS:
            if step not in summary.get("segment", {}):
                problems.append(f"no figure for segment {step}")
                continue
            try:
                wire, buffer = parse_segment(folder / f"segment_{step}.rpt", summary["buffer_cell"])
            except CheckError as error:
                problems.append(str(error))
                continue
            slack, start, end = summary["segment"][step]
            summary["segment"][step] = (slack, start, end, wire, buffer)
    return name, {"seconds": seconds, "summary": summary, "problems": problems[:20], "folder": folder}


# ----------------------------------------------------------------------------
# Segment paths
# ----------------------------------------------------------------------------
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\(([^)\s]+)\)$")
OTHER_LINES = [
    re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((rise|fall) edge\)$"),
    re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock network delay \((propagated|ideal)\)$"),
    re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+[v^]\s+input external delay$"),
]


def parse_segment(path, buffers):
    """Net and buffer delay along the data path of a full report_checks path, in ps.

    A pin on another instance than the pin before it ends a net; a pin on the
    same instance ends a cell arc, counted when the cell is a buffer or an
    inverter. The drive of an input port is the outside's and is not counted.
    """
    if not path.is_file():
        raise CheckError(f"no path report {path}")
    lines = path.read_text().splitlines()
    try:
        first = next(i for i, line in enumerate(lines) if line.strip() == "Delay     Time   Description") + 2
        last = next(i for i in range(first, len(lines)) if lines[i].strip().endswith("data arrival time"))
    except StopIteration:
        raise CheckError(f"{path}: no data path found") from None
    wire = buffer = 0.0
    pins = 0
    previous = None
    for line in lines[first:last]:
        found = PIN_LINE.match(line)
        if not found:
            if not any(form.match(line) for form in OTHER_LINES):
                raise CheckError(f"{path}: unparsed line '{line}'")
            continue
        delay, pin, cell = float(found.group(1)), found.group(3), found.group(4)
        instance = pin.rpartition("/")[0] if cell not in ("in", "out") else None
        if pins and instance is not None and instance == previous:
            if cell in buffers:
                buffer += delay
        elif pins:
            wire += delay
        previous = instance
        pins += 1
    if pins < 2:
        raise CheckError(f"{path}: the data path has fewer than two pins")
    return wire, buffer


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "budget_slack.rpt").unlink(missing_ok=True)
    if shutil.which(arguments.sta) is None:
        raise CheckError(f"{arguments.sta} is not installed")
    for sdc in (arguments.lane_sdc, arguments.top_sdc):
        if not Path(sdc).is_file():
            raise CheckError(f"no constraints {sdc}")
    corners = list(CORNERS)
    for corner in corners:
        view = Path(arguments.views) / f"vpu_lane_{CORNERS[corner]['view']}.lib"
        if not view.is_file():
            raise CheckError(f"no lane timing view {view}")
    inputs = {level: level_inputs(LEVELS[level], *level_files(arguments, level, corners), arguments.estimated)
              for level in LEVELS}
    libraries = {corner: liberty(corner, out / "liberty") for corner in corners}

    jobs = [(level, mode, corner) for level in LEVELS for mode in arguments.modes for corner in corners]
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(session, *job, inputs, libraries, out, arguments) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, result = future.result()
            sessions[name] = result
            state = "ran" if not result["problems"] else "FAILED"
            print(f"session {name}: {state} in {result['seconds']} s")
            for problem in result["problems"]:
                print(f"  {problem}")
    failed = sorted(name for name, result in sessions.items() if result["problems"])
    if failed:
        raise CheckError(f"sessions failed: {', '.join(failed)} (logs in {out})")

    lines = report(arguments, inputs, sessions)
    (out / "budget_slack.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.doc:
        if any(inputs[level]["estimates"] for level in LEVELS):
            raise CheckError(f"placement estimates are not written into {arguments.doc}")
        rewrite_doc(Path(arguments.doc), arguments, sessions)
        print(f"budget slack: figures written into {arguments.doc}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def figure(value):
    return f"{value:.1f}"


def slack_rows(sessions, modes):
    """{(group, direction, mode): {(check, corner, side): (slack, startpoint, endpoint)}}"""
    rows = {}
    for group, direction, _ in GROUPS:
        for mode in modes:
            row = rows.setdefault((group, direction, mode), {})
            for level in LEVELS:
                for corner, settings in CORNERS.items():
                    found = sessions[f"{level}_{mode}_{corner}"]["summary"]["slack"]
                    for check in settings["checks"]:
                        row[(check, corner, level)] = found[(group, direction, check)]
    return rows


def segment_rows(sessions):
    """{step: (slack, startpoint, endpoint, wire, buffer)}, with the load steps summed under "1 to 3"."""
    found = dict(sessions["top_func_SS"]["summary"]["segment"])
    wire = sum(found[step][3] for step in LOAD_STEPS)
    buffer = sum(found[step][4] for step in LOAD_STEPS)
    found["1 to 3"] = (None, "-", "-", wire, buffer)
    return found


def report(arguments, inputs, sessions):
    estimated = [f"{LEVELS[level]} {corner}" for level in LEVELS for corner in inputs[level]["estimates"]]
    lines = [
        "Slack at the lane boundary, on each side of it",
        f"Lane:        {inputs['lane']['netlist']}",
    ]
    lines += [f"             {spef} ({corner})" for corner, spef in inputs["lane"]["spef"].items()]
    lines += [f"Top:         {inputs['top']['netlist']}"]
    lines += [f"             {spef} ({corner})" for corner, spef in inputs["top"]["spef"].items()]
    lines += [
        f"Lane views:  {arguments.views}",
        f"Constraints: {arguments.lane_sdc}, {arguments.top_sdc}",
        "Liberty:     the kit's files of each corner (LVT, RVT, SLVT), the sequential ones with the clock",
        "             gate condition on CLK to GCLK dropped, and the SRAM's typical view",
        f"Parasitics:  {'placement estimates for ' + ', '.join(estimated) if estimated else 'extracted'}",
        "",
        "1 Port groups",
        "",
        "Worst slack in ps over the group's ports. The lane side is the lane alone, from its input ports",
        "and to its output ports, against its port delays. The spine side is the top, to the lanes' input",
        "pins and through their output pins, with the lanes' Liberty views, worst over every lane.",
        "",
        f"{'Group':<11} {'Dir':<4} {'Mode':<6} {'Setup SS':>18} {'Hold SS':>18} {'Hold FF':>18}",
        f"{'':<11} {'':<4} {'':<6}" + f" {'Lane':>8} {'Spine':>9}" * 3,
    ]
    rows = slack_rows(sessions, arguments.modes)
    columns = [("max", "SS"), ("min", "SS"), ("min", "FF")]
    for (group, direction, mode), row in rows.items():
        cells = "".join(f" {figure(row[(c, k, 'lane')][0]):>8} {figure(row[(c, k, 'top')][0]):>9}" for c, k in columns)
        lines.append(f"{group:<11} {direction:<4} {mode:<6}{cells}")
    negative = [(key, column, side, row[column + (side,)]) for key, row in rows.items() for column in columns
                for side in LEVELS if row[column + (side,)][0] < 0]

    lines += ["", "Worst paths", "",
              f"{'Group':<11} {'Dir':<4} {'Mode':<6} {'Check':<9} {'Side':<6} {'Slack':>9}  Startpoint -> endpoint"]
    for (group, direction, mode), row in rows.items():
        for check, corner in columns:
            for side in LEVELS:
                slack, start, end = row[(check, corner, side)]
                name = f"{'setup' if check == 'max' else 'hold'} {corner}"
                label = "spine" if side == "top" else "lane"
                lines.append(f"{group:<11} {direction:<4} {mode:<6} {name:<9} {label:<6} {figure(slack):>9}  "
                             f"{start} -> {end}")

    lines += ["", "2 Load and store path to the farthest lanes", "",
              f"Worst setup path of each segment at SS in func mode, lanes {', '.join(arguments.farthest)}. Wire is",
              "the sum of net delays and buffer the sum of buffer and inverter delays along the path, in ps.",
              "",
              f"{'Step':<7} {'Segment':<52} {'Slack':>8} {'Wire':>8} {'Buffer':>8} {'Sum':>8} {'Budget':>8}"]
    segments = segment_rows(sessions)
    over = []
    for step, text, budget in SEGMENTS:
        slack, start, end, wire, buffer = segments[step]
        total = wire + buffer
        shown = f"{budget}" if budget else "3 cycles"
        shown_slack = "-" if slack is None else figure(slack)
        lines.append(f"{step:<7} {text:<52} {shown_slack:>8} {wire:>8.1f} {buffer:>8.1f} {total:>8.1f} {shown:>8}")
        if budget and total > budget:
            over.append(f"segment {step}: wire and buffer {total:.1f} ps over its {budget} ps")
    load_total = segments["1 to 3"][3] + segments["1 to 3"][4]
    lines += ["", f"Against the specification's {WIRE_BUDGET} ps for the wire to the farthest lane: "
              f"{segments['1'][3] + segments['1'][4]:.1f} ps in the first cycle, {load_total:.1f} ps over the "
              f"three cycles of a load", "", "Segment paths", ""]
    for step in MEASURED_STEPS:
        lines.append(f"{step:<7} {segments[step][1]} -> {segments[step][2]}")

    lines.append("")
    for (group, direction, mode), (check, corner), side, (slack, start, end) in negative:
        label = "spine" if side == "top" else "lane"
        lines.append(f"Negative: {group} {direction} {mode} {'setup' if check == 'max' else 'hold'} {corner} "
                     f"{label} side, {slack:.1f} ps")
    lines.extend(f"Over: {text}" for text in over)
    lines.append(f"budget slack: measured, {len(negative)} negative figures, {len(over)} segments over budget")
    return lines


# ----------------------------------------------------------------------------
# Budgets document
# ----------------------------------------------------------------------------
BORDER = re.compile(r"^=+( +=+)+\s*$")
RUN_LINE = "The figures below come from"


def table_at(lines, start):
    """Column spans, and the data rows as lists of line indices, of the simple table whose first border is at start."""
    borders = [start] + [i for i in range(start + 1, len(lines)) if BORDER.match(lines[i])][:2]
    if len(borders) != 3:
        raise CheckError(f"table at line {start + 1} is not closed")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[start])]
    rows = []
    for index in range(borders[1] + 1, borders[2]):
        if lines[index][spans[0][0]:spans[0][1]].strip():
            rows.append([index])
        elif rows:
            rows[-1].append(index)
        else:
            raise CheckError(f"line {index + 1}: a table row starts with an empty first column")
    return spans, rows, borders[2]


def set_cells(lines, spans, row, column, texts):
    """Write texts into a column of a row, one line each, adding lines to the row as needed.

    The row's line numbers are updated for lines that it gains or loses.
    """
    begin, end = spans[column]
    last = column == len(spans) - 1

    def put(index, text):
        line = lines[index].ljust(begin)
        cell = text if last else text.ljust(end - begin)
        lines[index] = (line[:begin] + cell + ("" if last else line[end:])).rstrip()

    for index in row:
        put(index, "")
    for number, text in enumerate(texts):
        if not last and len(text) > end - begin:
            raise CheckError(f"'{text}' is wider than its column")
        if number == len(row):
            lines.insert(row[-1] + 1, "")
            row.append(row[-1] + 1)
        put(row[number], text)

    # Lines that held only this column's text go.
    empty = [index for index in row[1:] if not lines[index].strip()]
    for index in reversed(empty):
        del lines[index]
    row[:] = list(range(row[0], row[0] + len(row) - len(empty)))


def section_span(lines, title):
    """Lines of a section from its title up to the next title of its level or above."""
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.match(r"^[=-]+$", lines[index + 1]):
            mark = lines[index + 1][0]
            end = index + 2
            while end < len(lines) - 1:
                if re.match(r"^[=-]+$", lines[end + 1]) and lines[end].strip() and \
                        (lines[end + 1][0] == "=" or mark == "-"):
                    break
                end += 1
            return index, end
    raise CheckError(f"no section '{title}'")


def set_run_line(lines, start, end, anchor, text):
    """Write the paragraph naming the run after the paragraph that begins with anchor."""
    try:
        first = next(i for i in range(start, end) if lines[i].startswith(anchor))
    except StopIteration:
        raise CheckError(f"no paragraph beginning '{anchor}'") from None
    after = next(i for i in range(first, len(lines)) if not lines[i].strip())
    paragraph = textwrap.wrap(text, 76, break_on_hyphens=False, break_long_words=False)
    if lines[after + 1].startswith(RUN_LINE):
        stop = next(i for i in range(after + 1, len(lines)) if not lines[i].strip())
        lines[after + 1:stop] = paragraph
    else:
        lines[after + 1:after + 1] = paragraph + [""]


def rewrite_doc(path, arguments, sessions):
    if not path.is_file():
        raise CheckError(f"no document {path}")
    lines = path.read_text().splitlines()
    rows = slack_rows(sessions, MODES)
    if arguments.run:
        run_text = f"{RUN_LINE} {arguments.run}, read from the sign-off folders of both levels."
    else:
        run_text = f"{RUN_LINE} the sign-off folders ``{arguments.lane}`` and ``{arguments.top}``."

    # port groups
    for group in dict.fromkeys(group for group, _, _ in GROUPS):
        start, end = section_span_numbered(lines, group)
        border = next((i for i in range(start, end) if BORDER.match(lines[i])), None)
        if border is None:
            raise CheckError(f"no table in the section of {group}")
        spans, table_rows, _ = table_at(lines, border)
        for row in reversed(table_rows):
            mode = lines[row[0]][spans[0][0]:spans[0][1]].strip()
            direction = lines[row[0]][spans[1][0]:spans[1][1]].strip()
            if (group, direction, mode) not in rows:
                raise CheckError(f"the table of {group} has a row {mode} {direction} that is not measured")
            figures = rows[(group, direction, mode)]
            texts = [f"setup {figure(figures[('max', 'SS', 'lane')][0])}, {figure(figures[('max', 'SS', 'top')][0])}",
                     f"hold SS {figure(figures[('min', 'SS', 'lane')][0])}, {figure(figures[('min', 'SS', 'top')][0])}",
                     f"hold FF {figure(figures[('min', 'FF', 'lane')][0])}, {figure(figures[('min', 'FF', 'top')][0])}"]
            set_cells(lines, spans, row, len(spans) - 1, texts)
    start, end = section_span(lines, "1 Partition boundary")
    set_run_line(lines, start, end, 'The column "Measured worst slack"', run_text)

    # load and store path
    start, end = section_span(lines, "2 Load and store path to the farthest lane")
    border = next((i for i in range(start, end) if BORDER.match(lines[i])), None)
    if border is None:
        raise CheckError("no table in the section of the load and store path")
    spans, table_rows, _ = table_at(lines, border)
    segments = segment_rows(sessions)
    for row in reversed(table_rows):
        step = lines[row[0]][spans[0][0]:spans[0][1]].strip()
        if step not in segments:
            raise CheckError(f"the load and store table has a step {step} that is not measured")
        _, _, _, wire, buffer = segments[step]
        set_cells(lines, spans, row, len(spans) - 2, [f"{wire:.1f} ps"])
        set_cells(lines, spans, row, len(spans) - 1, [f"{buffer:.1f} ps"])
    start, end = section_span(lines, "2 Load and store path to the farthest lane")
    set_run_line(lines, start, end, "The segments are listed below", run_text)
    path.write_text("\n".join(lines) + "\n")


def section_span_numbered(lines, group):
    """The subsection of section 1 whose title names a port group, such as "1.1 Issue"."""
    for index, line in enumerate(lines[:-1]):
        found = re.match(r"^1\.\d+ (\w+)$", line.strip())
        if found and found.group(1).lower() == group and re.match(r"^-+$", lines[index + 1]):
            return section_span(lines, line.strip())
    raise CheckError(f"no subsection of section 1 for the {group} ports")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="slack at the lane boundary against the port budgets")
    lane = parser.add_mutually_exclusive_group(required=True)
    lane.add_argument("--lane", help="the lane's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    lane.add_argument("--lane-results", help="the lane's flow results (6_final.v, 6_final.spef)")
    top = parser.add_mutually_exclusive_group(required=True)
    top.add_argument("--top", help="the top's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    top.add_argument("--top-results", help="the top's flow results (6_final.v, 6_final.spef)")
    parser.add_argument("--views", required=True, help="folder of the lane's Liberty views, vpu_lane_CORNER.lib")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-sdc", default=str(ROOT / "constraints" / "vpu_lane.sdc"))
    parser.add_argument("--top-sdc", default=str(ROOT / "constraints" / "agogo_vpu.sdc"))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--farthest", nargs="+", default=FARTHEST_LANES, help="instances of the farthest lanes")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--doc", help="write the figures into this copy of doc/budgets.rst")
    parser.add_argument("--run", help="the run that made the sign-off folders, named in the document")
    parser.add_argument("--estimated", action="store_true",
                        help="development mode: accept parasitics estimated from placement")
    arguments = parser.parse_args()
    if arguments.doc and arguments.modes != MODES:
        parser.error("--doc needs every mode")
    if arguments.doc and not (arguments.lane and arguments.top):
        parser.error("--doc needs the sign-off folders of both levels")
    try:
        run(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
