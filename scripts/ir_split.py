#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static IR drop of both levels against their shares
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# The specification's 3% per rail, split between the levels because a lane
# sees the top's drop at its supply pins plus its own below them.
LANE_LIMIT_PCT = 1.0
TOP_LIMIT_PCT = 2.0
TOTAL_LIMIT_PCT = 3.0

RAIL_ITEM = re.compile(r"^drop/(.+)$")
RAIL_TEXT = re.compile(r"^([0-9.eE+-]+) %")


class CheckError(Exception):
    pass


def figure_value(value):
    """A figure is a number, or under a check a table holding it as value."""
    if isinstance(value, dict):
        value = value.get("value")
    return float(value)


def drops(folder, design):
    """The level's drop in percent: the worst rail, and each rail that the ir check names."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: unreadable ({error})")
    if report.get("name") != design and report.get("top") != design:
        raise CheckError(f"{path} is a report of {report.get('name')}, not {design}")
    check = (report.get("checks") or {}).get("ir") or {}
    figure = (report.get("figures") or {}).get("ir_drop_pct", (check.get("figures") or {}).get("ir_drop_pct"))
    if figure is None:
        raise CheckError(f"{path} has no figure ir_drop_pct (ir not run: {'ir' in report.get('not_run', [])})")
    try:
        worst = figure_value(figure)
    except (TypeError, ValueError):
        raise CheckError(f"{path}: unreadable figure ir_drop_pct {figure}")

    # per rail
    rails = {}
    for item in check.get("items", []):
        found = RAIL_ITEM.match(item.get("name", ""))
        if not found:
            continue
        text = RAIL_TEXT.match(item.get("text", ""))
        if not text:
            raise CheckError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')}")
        rails[found.group(1)] = float(text.group(1))
    if rails and abs(max(rails.values()) - worst) > 0.001:
        raise CheckError(f"{path}: worst rail {max(rails.values())}% differs from ir_drop_pct {worst}%")
    return path, worst, rails


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the lane and the top against their shares")
    parser.add_argument("--lane", required=True, help="the lane's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        lane_path, lane_worst, lane_rails = drops(arguments.lane, "vpu_lane")
        top_path, top_worst, top_rails = drops(arguments.top, "agogo_vpu")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # A rail that one level does not name separately takes that level's
    # worst rail, which bounds it.
    names = sorted(set(lane_rails) | set(top_rails))
    rows = [("worst", lane_worst, top_worst)]
    rows += [(name, lane_rails.get(name, lane_worst), top_rails.get(name, top_worst)) for name in names]

    lines = ["Static IR drop in percent of the supply, from each level's sign-off report.",
             f"Lane: {lane_path}", f"Top:  {top_path}", "",
             f"{'Rail':<12} {'vpu_lane':>9} {'agogo_vpu':>10} {'Sum':>7}",
             f"{'limit':<12} {LANE_LIMIT_PCT:>9.2f} {TOP_LIMIT_PCT:>10.2f} {TOTAL_LIMIT_PCT:>7.2f}"]
    failures = []
    for name, lane, top in rows:
        total = lane + top
        lines.append(f"{name:<12} {lane:>9.3f} {top:>10.3f} {total:>7.3f}")
        if lane > LANE_LIMIT_PCT:
            failures.append(f"{name}: lane drop {lane:.3f}%, share {LANE_LIMIT_PCT}%")
        if top > TOP_LIMIT_PCT:
            failures.append(f"{name}: top drop {top:.3f}%, share {TOP_LIMIT_PCT}%")
        if total > TOTAL_LIMIT_PCT:
            failures.append(f"{name}: lane and top {total:.3f}%, limit {TOTAL_LIMIT_PCT}%")
    if not names:
        lines.append("Neither report names its rails, so the worst rail of each level stands for every rail.")
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append(f"IR split: {'FAIL' if failures else 'PASS'}")

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


sys.exit(main())
