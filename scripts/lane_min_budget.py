#!/usr/bin/env python3
# ============================================================================
# lane_min_budget.py : lane port minimum delays from the flat cluster
# ============================================================================
# Times the flat cluster of a sign-off run in func mode at SS and FF
# (lane_min_budget.tcl) and derives, for each lane port group, the minimum
# delay that the lane's constraints may give it:
#
# input:  the earliest data arrival at the port over all lanes at FF, where
#         hold binds, relative to the lane's reference register, less the
#         margin. The spine's share is then a minimum path: the top's
#         timing checks it at the lane's timing view, whose hold arcs carry
#         the lane's repair against this delay.
# output: the hold uncertainty less the earliest arrival that the spine's
#         hold checks allow at FF (the uncertainty is inside that figure,
#         and the lane's own check adds it again), less the margin.
#
# The SS figures are reported beside them. Values are rounded down to whole
# ps, and the lane constraints' minimum delays are listed with them. A
# minimum delay above its group's budget fails the script, as do a session
# that fails, a missing figure, a group without a port and constraints
# without the groups' minimum delays. --tables reads the port tables of an
# earlier run instead of timing the cluster again.

import argparse
import concurrent.futures
import math
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

ROOT = flat_timing.ROOT
CORNERS = ["SS", "FF"]
HOLD_UNCERTAINTY_PS = 10.0
GROUPS = [("issue", "input"), ("load", "input"), ("credit", "output"), ("store", "output"),
          ("st_credit", "input"), ("scoreboard", "output")]
GROUP_PORTS = {"issue": "iss_*, rst_n", "load": "ld_valid, ld_data, ld_present", "credit": "ld_credit",
               "store": "st_valid, st_data, st_beat, st_active, st_last", "st_credit": "st_credit",
               "scoreboard": "sb_*"}


class CheckError(Exception):
    pass


def lane_reference(lane_folder, corner):
    """The clock pin that the lane's own sign-off took as its reference at a corner."""
    sdc = Path(lane_folder) / "timing" / "func" / corner / "effective.sdc"
    if not sdc.is_file():
        raise CheckError(f"no constraints as read {sdc}")
    pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", sdc.read_text()))
    if len(pins) != 1:
        raise CheckError(f"{sdc}: {len(pins)} reference pins, expected one")
    return pins.pop()


def sdc_min_delays(path):
    """The minimum delay of each port group in the lane's constraints (set min_delay [dict create ...])."""
    if not path.is_file():
        raise CheckError(f"no constraints {path}")
    found = re.search(r"^set\s+min_delay\s+\[dict create ([^\]]+)\]", path.read_text(), re.MULTILINE)
    if not found:
        raise CheckError(f"{path}: no 'set min_delay [dict create ...]'")
    words = found.group(1).split()
    if len(words) % 2:
        raise CheckError(f"{path}: unparsed minimum delays '{found.group(1)}'")
    values = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            values[name] = float(value)
        except ValueError:
            raise CheckError(f"{path}: unparsed minimum delay '{name} {value}'")
    # the constraints name the credit output ld_credit
    values["credit"] = values.pop("ld_credit", None)
    missing = [group for group, _ in GROUPS if values.get(group) is None]
    if missing:
        raise CheckError(f"{path}: no minimum delay for {', '.join(missing)}")
    return values


def session(corner, reference, inputs, libraries, out, sdc):
    folder = out / f"func_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    lane_netlist, lane_spefs, top_netlist, top_spefs = inputs
    environment = {key: value for key, value in flat_timing.os.environ.items()
                   if key not in ("SDC_SCAN_EN_FREE", "SDC_MODE", "SIGNOFF_MODE")}
    environment.update(
        FLAT_LIBERTY=" ".join(str(f) for f in libraries[corner]),
        FLAT_TOP_NETLIST=str(top_netlist.resolve()), FLAT_LANE_NETLIST=str(lane_netlist.resolve()),
        FLAT_TOP_SPEF=str(top_spefs[corner].resolve()), FLAT_LANE_SPEF=str(lane_spefs[corner].resolve()),
        FLAT_LANE_COUNT=str(flat_timing.lane_count()), FLAT_SDC=str(Path(sdc).resolve()),
        FLAT_OUT=str(folder.resolve()), SIGNOFF_MODE="func", LANE_REFERENCE=reference)
    start = time.time()
    log = folder / "session.log"
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "lane_min_budget.tcl")],
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=flat_timing.SESSION_HOURS * 3600).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    problems = [] if code == 0 else [f"sta ended with {code}"]
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|Warning|\[ERROR|\[WARNING)", line) and \
                not any(p.search(line) for p in flat_timing.KNOWN_WARNINGS):
            problems.append(line.strip())
    figures = flat_timing.read_summary(folder / "summary.tsv")
    if figures.get("complete") != "1":
        problems.append("the session did not finish")
    return corner, round(time.time() - start, 1), problems


def read_ports(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["lane", "port", "group", "direction", "value_ps", "cell"]:
        raise CheckError(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}: unparsed line '{line}'")
        try:
            value = float(fields[4])
        except ValueError:
            raise CheckError(f"{path}: unparsed value in '{line}'")
        rows.append({"lane": fields[0], "port": fields[1], "group": fields[2], "direction": fields[3],
                     "value": value})
    return rows


def main():
    parser = argparse.ArgumentParser(description="lane port minimum delays from the flat cluster")
    parser.add_argument("--lane", help="the lane's sign-off folder")
    parser.add_argument("--top", help="the top's sign-off folder")
    parser.add_argument("--tables", help="folder of an earlier run's func_SS and func_FF port tables")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="ps taken off each group's figure")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "agogo_vpu.sdc"))
    parser.add_argument("--lane-sdc", default=str(ROOT / "constraints" / "vpu_lane.sdc"))
    parser.add_argument("--run", default="", help="the run that the report names")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "lane_min_budget.rpt"
    report.unlink(missing_ok=True)
    try:
        constrained = sdc_min_delays(Path(arguments.lane_sdc))
        if arguments.tables:
            tables = Path(arguments.tables)
            lane_netlist = top_netlist = f"port tables of {tables}"
        else:
            if not (arguments.lane and arguments.top):
                raise CheckError("--lane and --top are needed without --tables")
            tables = out
            lane_netlist, lane_spefs = flat_timing.level_inputs(arguments.lane, "vpu_lane", CORNERS, False)
            top_netlist, top_spefs = flat_timing.level_inputs(arguments.top, "agogo_vpu", CORNERS, False)
            inputs = (lane_netlist, lane_spefs, top_netlist, top_spefs)
            libraries = {corner: flat_timing.liberty(corner, out / "liberty") for corner in CORNERS}
            references = {corner: lane_reference(arguments.lane, corner) for corner in CORNERS}
            failed = []
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                jobs = [pool.submit(session, corner, references[corner], inputs, libraries, out, arguments.sdc)
                        for corner in CORNERS]
                for job in concurrent.futures.as_completed(jobs):
                    corner, seconds, problems = job.result()
                    print(f"session func_{corner}: {'ran' if not problems else 'FAILED'} in {seconds} s")
                    for problem in problems[:20]:
                        print(f"  {problem}")
                    if problems:
                        failed.append(corner)
            if failed:
                raise CheckError(f"sessions failed: {', '.join(failed)}")

        lines = ["Lane port minimum delays from the flat cluster (func mode)",
                 f"Run: {arguments.run}" if arguments.run else "Run: not named",
                 f"Lane: {lane_netlist}", f"Top:  {top_netlist}",
                 "Made by scripts/lane_min_budget.py (lane_min_budget.tcl), one sta session a corner.",
                 "Figures in ps, relative to the early clock arrival at each lane's reference register:",
                 "input, the earliest data arrival at the port's driver in the spine; output, the earliest",
                 "arrival at the lane's driver that the spine's hold checks allow (their 10 ps hold",
                 "uncertainty inside). Worst over every port of the group and all lanes.",
                 f"Budget: input, the FF figure less {arguments.margin:g} ps; output, {HOLD_UNCERTAINTY_PS:g} ps less "
                 f"the FF figure less {arguments.margin:g} ps;",
                 "rounded down to whole ps. SDC: the minimum delay in the lane's constraints, which must",
                 "not exceed the budget.", "",
                 f"{'Group':<11} {'Dir':<6} {'Ports':<46} {'SS':>8} {'FF':>8}  {'Worst port (FF)':<28} "
                 f"{'Budget':>7} {'SDC':>7}"]
        budgets = {}
        looser = []
        for group, direction in GROUPS:
            figures = {}
            worst_port = ""
            for corner in CORNERS:
                rows = [r for r in read_ports(tables / f"func_{corner}" / "min_ports.tsv")
                        if r["group"] == group and r["direction"] == direction]
                if not rows:
                    raise CheckError(f"func_{corner}: no port of the group {group} ({direction})")
                pick = min(rows, key=lambda r: r["value"]) if direction == "input" else \
                    max(rows, key=lambda r: r["value"])
                figures[corner] = pick["value"]
                if corner == "FF":
                    worst_port = f"{pick['lane']}/{pick['port']}"
            if direction == "input":
                budget = math.floor(figures["FF"] - arguments.margin)
            else:
                budget = math.floor(HOLD_UNCERTAINTY_PS - figures["FF"] - arguments.margin)
            budgets[group] = budget
            if constrained[group] > budget:
                looser.append(f"{group} minimum delay {constrained[group]:g} ps is above its budget of {budget} ps")
            lines.append(f"{group:<11} {direction:<6} {GROUP_PORTS[group]:<46} {figures['SS']:>8.2f} "
                         f"{figures['FF']:>8.2f}  {worst_port:<28} {budget:>7d} {constrained[group]:>7g}")
        lines += ["", "The worst port of each group, with its path: min_paths.rpt of each session."]
        lines += [f"FAIL: {line}" for line in looser]
        lines.append(f"lane min budget: {'FAIL' if looser else 'PASS'}")
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        if looser:
            return 1
    except (CheckError, flat_timing.CheckError) as error:
        print(f"FAIL: {error}")
        print("lane min budget: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
