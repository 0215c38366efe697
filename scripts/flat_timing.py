#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the cluster across both levels
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SRAM_LIBERTY = PLATFORM / "lib" / "NLDM" / "fakeregfile_64x64.lib"

MODES = ["func", "shift"]
CORNERS = {"SS": "WC", "FF": "BC"}
THRESHOLDS = ["L", "R", "SL"]
SESSION_HOURS = 6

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
def liberty(corner, patched=None):
    """The kit's cell Liberty of a corner for every threshold voltage, then the SRAM's typical view.

    With a folder for patched copies, the sequential files are taken from it (see patch_clock_gates).
    """
    text = (PLATFORM / "config.mk").read_text().replace("\\\n", " ")
    name = f"{CORNERS[corner]}_NLDM_LIB_FILES_T"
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
    if missing or len(files) != len(templates) * len(THRESHOLDS) + 1:
        raise CheckError(f"Liberty files missing for {corner}: {missing}")
    if patched is not None:
        files = [patch_clock_gates(f, Path(patched)) if "_SEQ_" in f.name else f for f in files]
    return files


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


def level_inputs(folder, design, corners, estimated):
    folder = Path(folder)
    netlist = folder / "layout" / "final.v"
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
    spefs = {}
    for corner in corners:
        spef = folder / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            raise CheckError(f"no parasitics {spef}")
        header = spef_header(spef)
        if header["DESIGN"] != design:
            raise CheckError(f"{spef} is of {header['DESIGN']}, not {design}")
        if header["DIVIDER"] != "/":
            raise CheckError(f"{spef} divides names with {header['DIVIDER']}, the session reads '/' only")
        is_estimate = header.get("DATE") == ESTIMATE_DATE or ESTIMATE_PROGRAM in header.get("PROGRAM", "")
        if is_estimate and not estimated:
            raise CheckError(f"{spef} is a placement estimate, not extracted parasitics")
        if estimated and not is_estimate:
            raise CheckError(f"{spef} is not a placement estimate; run without --estimated")
        spefs[corner] = spef
    return netlist, spefs


# ----------------------------------------------------------------------------
# Development inputs
# ----------------------------------------------------------------------------
def estimate(arguments):
    """A level's netlist and placement parasitics, laid out as a sign-off run leaves them."""
    out = Path(arguments.out)
    (out / "layout").mkdir(parents=True, exist_ok=True)
    (out / "parasitics").mkdir(parents=True, exist_ok=True)
    if not Path(arguments.odb).is_file():
        raise CheckError(f"no database {arguments.odb}")
    raw = out / "parasitics" / "estimate.spef"
    environment = dict(os.environ,
                       ESTIMATE_LIBERTY=" ".join(str(f) for f in liberty("SS")),
                       ESTIMATE_ODB=str(Path(arguments.odb).resolve()),
                       ESTIMATE_SPEF=str(raw.resolve()),
                       ESTIMATE_NETLIST=str((out / "layout" / "final.v").resolve()),
                       PLATFORM_DIR=str(PLATFORM))
    with open(out / "estimate.log", "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4",
                                 str(ROOT / "scripts" / "estimated_inputs.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not raw.is_file():
        raise CheckError(f"openroad failed, see {out / 'estimate.log'}")

    # The estimate has one wire model, so every corner gets the same file,
    # with its program line naming the estimate.
    first = out / "parasitics" / f"{list(CORNERS)[0]}.spef"
    with open(raw) as source, open(first, "w") as target:
        for number, line in enumerate(source):
            if number < 20 and line.startswith("*PROGRAM"):
                line = f'*PROGRAM "{ESTIMATE_PROGRAM}"\n'
            target.write(line)
    raw.unlink()
    for corner in list(CORNERS)[1:]:
        shutil.copyfile(first, out / "parasitics" / f"{corner}.spef")
    print(f"estimate: {out / 'layout' / 'final.v'} and placement parasitics for {', '.join(CORNERS)}")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def read_summary(path):
    figures = {}
    if not path.is_file():
        return figures
    for line in path.read_text().splitlines():
        name, _, value = line.partition("\t")
        if not name or not value:
            raise CheckError(f"{path}: unparsed line '{line}'")
        figures[name] = value
    return figures


def session(mode, corner, inputs, libraries, out, arguments):
    folder = out / f"{mode}_{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    lane_netlist, lane_spefs, top_netlist, top_spefs = inputs
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SDC_SCAN_EN_FREE", "SDC_MODE", "SIGNOFF_MODE")}
    environment.update(
        FLAT_LIBERTY=" ".join(str(f) for f in libraries[corner]),
        FLAT_TOP_NETLIST=str(top_netlist.resolve()),
        FLAT_LANE_NETLIST=str(lane_netlist.resolve()),
        FLAT_TOP_SPEF=str(top_spefs[corner].resolve()),
        FLAT_LANE_SPEF=str(lane_spefs[corner].resolve()),
        FLAT_LANE_COUNT=str(lane_count()),
        FLAT_SDC=str(Path(arguments.sdc).resolve()),
        FLAT_OUT=str(folder.resolve()),
        SIGNOFF_MODE=mode)
    start = time.time()
    log_path = folder / "session.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_HOURS * 3600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    seconds = round(time.time() - start, 1)

    problems = []
    if code != 0:
        problems.append(f"sta ended with {code}")
    for line in log_path.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|Warning|\[ERROR|\[WARNING)", line) and not any(p.search(line) for p in KNOWN_WARNINGS):
            problems.append(line.strip())
    figures = read_summary(folder / "summary.tsv")
    if figures.get("complete") != "1":
        problems.append("the session did not finish")
    return f"{mode}_{corner}", {"mode": mode, "corner": corner, "seconds": seconds,
                                "figures": figures, "problems": problems[:20]}


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sessions.json").unlink(missing_ok=True)
    for tool in ("sta",):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    if not Path(arguments.sdc).is_file():
        raise CheckError(f"no constraints {arguments.sdc}")
    lane_netlist, lane_spefs = level_inputs(arguments.lane, "vpu_lane", arguments.corners, arguments.estimated)
    top_netlist, top_spefs = level_inputs(arguments.top, "agogo_vpu", arguments.corners, arguments.estimated)
    inputs = (lane_netlist, lane_spefs, top_netlist, top_spefs)
    libraries = {corner: liberty(corner, out / "liberty") for corner in arguments.corners}

    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(session, mode, corner, inputs, libraries, out, arguments) for mode, corner in pairs]
        for job in concurrent.futures.as_completed(jobs):
            name, result = job.result()
            sessions[name] = result
            state = "ran" if not result["problems"] else "FAILED"
            print(f"session {name}: {state} in {result['seconds']} s")
            for problem in result["problems"]:
                print(f"  {problem}")

    record = {
        "parasitics": "estimated from placement" if arguments.estimated else "extracted",
        "lane_netlist": str(lane_netlist), "top_netlist": str(top_netlist),
        "lane_spef": {c: str(p) for c, p in lane_spefs.items()},
        "top_spef": {c: str(p) for c, p in top_spefs.items()},
        "sdc": arguments.sdc,
        "liberty": {corner: [str(f) for f in files] for corner, files in libraries.items()},
        "sessions": dict(sorted(sessions.items())),
    }
    (out / "sessions.json").write_text(json.dumps(record, indent=1) + "\n")
    if any(s["problems"] for s in sessions.values()):
        raise CheckError("a session failed")


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
def check(arguments):
    out = Path(arguments.out)
    path = out / "sessions.json"
    if not path.is_file():
        raise CheckError(f"no sessions recorded in {path}")
    record = json.loads(path.read_text())
    failures = []
    lines = [
        "Flat timing of agogo_vpu with every vpu_lane linked from its netlist",
        f"Parasitics:  {record['parasitics']}",
        f"Top:         {record['top_netlist']}",
        f"Lane:        {record['lane_netlist']}",
        f"Constraints: {record['sdc']}",
        "Liberty:     the kit's files of each corner (LVT, RVT, SLVT), the sequential ones with the clock",
        "             gate condition on CLK to GCLK dropped, and the SRAM's typical view",
        "",
        f"{'Mode':<6} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>11} {'Failing':>8} "
        f"{'Hold WNS':>10} {'Hold TNS':>11} {'Failing':>8} {'Seconds':>8}",
    ]
    keys = ["setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing",
            "unannotated_drivers", "unclocked_registers"]
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{mode}_{corner}"
            result = record["sessions"].get(name)
            if result is None:
                failures.append(f"{name}: not run")
                continue
            if result["problems"]:
                failures.append(f"{name}: the session failed ({result['problems'][0]})")
                continue
            try:
                value = {key: float(result["figures"][key]) for key in keys}
            except (KeyError, ValueError) as error:
                failures.append(f"{name}: figure missing or unreadable ({error})")
                continue
            lines.append(f"{mode:<6} {corner:<6} {value['setup_wns_ps']:>10.2f} {value['setup_tns_ps']:>11.2f} "
                         f"{value['setup_failing']:>8.0f} {value['hold_wns_ps']:>10.2f} {value['hold_tns_ps']:>11.2f} "
                         f"{value['hold_failing']:>8.0f} {result['seconds']:>8.0f}")
            if value["setup_wns_ps"] < 0:
                failures.append(f"{name}: setup WNS {value['setup_wns_ps']:.2f} ps, "
                                f"{value['setup_failing']:.0f} endpoints (paths in {name}/setup_paths.rpt)")
            if value["hold_wns_ps"] < 0:
                failures.append(f"{name}: hold WNS {value['hold_wns_ps']:.2f} ps, "
                                f"{value['hold_failing']:.0f} endpoints (paths in {name}/hold_paths.rpt)")
            if value["unclocked_registers"] > 0:
                failures.append(f"{name}: {value['unclocked_registers']:.0f} register clock pins see no clock")
            if value["unannotated_drivers"] > 0:
                failures.append(f"{name}: {value['unannotated_drivers']:.0f} drivers with loads have no parasitics")
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}")
    (out / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise CheckError(f"{len(failures)} failed, report in {out / 'flat_timing.rpt'}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="flat timing of agogo_vpu and its lanes")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("estimate", help="development inputs from a placed database")
    inputs.add_argument("--odb", required=True)
    inputs.add_argument("--out", required=True)

    for name in ("run", "check"):
        command = commands.add_parser(name)
        command.add_argument("--out", required=True)
        command.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
        command.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
        if name == "run":
            command.add_argument("--lane", required=True, help="the lane's sign-off folder")
            command.add_argument("--top", required=True, help="the top's sign-off folder")
            command.add_argument("--sdc", default=str(ROOT / "constraints" / "agogo_vpu.sdc"))
            command.add_argument("--jobs", type=int, default=4)
            command.add_argument("--estimated", action="store_true",
                                 help="development mode: parasitics estimated from placement")

    arguments = parser.parse_args()
    try:
        {"estimate": estimate, "run": run, "check": check}[arguments.command](arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
