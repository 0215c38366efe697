#!/usr/bin/env python3
# ============================================================================
# partition_report.py : partition utilisation and channels between lanes
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The database API lives in OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__, *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import TARGETS, is_fill, lane_channels, microns, spine_density, utilisation  # noqa: E402


def read_block(design, path):
    if not Path(path).is_file():
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getName() != design:
        raise RuntimeError(f"{path} holds {block.getName()}, not {design}")
    return block


def areas(block):
    square = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / square
        if master.isBlock():
            macros += area
        elif not is_fill(master):
            cells += area
    return cells, macros, core.dx() * core.dy() / square


def main():
    parser = argparse.ArgumentParser(description="utilisation of both levels and channels between the lanes")
    parser.add_argument("--lane", required=True, help="the lane's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        lane = read_block("vpu_lane", arguments.lane)
        top = read_block("agogo_vpu", arguments.top)
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1

    lines = ["Utilisation: cells, taps and macros over the core, without fill and decap.",
             f"Lane: {arguments.lane}", f"Top:  {arguments.top}", ""]

    # utilisation
    lines.append(f"{'Level':<10} {'Cells um2':>10} {'Macros um2':>11} {'Core um2':>10} {'Utilisation':>11} "
                 f"{'Target':>12}")
    cells, macros, core = areas(lane)
    percent = utilisation(lane)
    low, high = TARGETS["vpu_lane"]["utilisation_pct"]
    lines.append(f"{'vpu_lane':<10} {cells:>10.1f} {macros:>11.1f} {core:>10.1f} {percent:>10.1f}% "
                 f"{f'{low:.0f} to {high:.0f}%':>12}")
    if not low <= percent <= high:
        failures.append(f"vpu_lane utilisation {percent:.1f}%, outside {low} to {high}%")
    cells, macros, core = areas(top)
    percent = utilisation(top)
    lines.append(f"{'agogo_vpu':<10} {cells:>10.1f} {macros:>11.1f} {core:>10.1f} {percent:>10.1f}% {'none':>12}")
    density = spine_density(top)
    low, high = TARGETS["agogo_vpu"]["spine_density_pct"]
    lines.append(f"{'spine':<10} {cells:>10.1f} {'':>11} {core - macros:>10.1f} {density:>10.1f}% "
                 f"{f'{low:.0f} to {high:.0f}%':>12}")
    if not low <= density <= high:
        failures.append(f"spine density {density:.1f}%, outside {low} to {high}%")
    lines.append("The top's macros are the lane outlines; the spine row is the top's cells over the core")
    lines.append("outside them.")
    lines.append("")

    # lane outlines
    lanes = [inst for inst in top.getInsts() if inst.getMaster().getName() == "vpu_lane"]
    die = lane.getDieArea()
    outline = sorted((microns(lane, die.dx()), microns(lane, die.dy())))
    for inst in lanes:
        box = inst.getBBox()
        size = sorted((microns(top, box.xMax() - box.xMin()), microns(top, box.yMax() - box.yMin())))
        if any(abs(a - b) > 0.001 for a, b in zip(size, outline)):
            failures.append(f"{inst.getName()} is {size[0]:.3f} by {size[1]:.3f} um, "
                            f"the lane database {outline[0]:.3f} by {outline[1]:.3f} um")

    # channels
    north = [inst for inst in lanes if inst.getOrient() == "R0"]
    south = [inst for inst in lanes if inst.getOrient() == "MX"]
    if len(north) + len(south) != len(lanes) or len(lanes) < 2:
        failures.append(f"{len(lanes)} lanes, {len(north)} in R0 and {len(south)} in MX")
    limit = TARGETS["agogo_vpu"]["lane_channel_um"]
    channels = lane_channels(top, north, south)
    lines.append(f"Channels between neighbouring lane outlines, limit {limit:.0f} um.")
    lines.append("")
    lines.append(f"{'Left':<10} {'Right':<10} {'Width um':>9}")
    for left, right, width in channels:
        lines.append(f"{left.getName():<10} {right.getName():<10} {width:>9.2f}")
        if not 0 <= width <= limit:
            failures.append(f"channel {left.getName()} to {right.getName()} is {width:.2f} um, limit {limit} um")
    if not channels:
        failures.append("no pair of neighbouring lanes")
    if north and south:
        spine = microns(top, min(n.getBBox().yMin() for n in north) - max(s.getBBox().yMax() for s in south))
        lines.append(f"{'south row':<10} {'north row':<10} {spine:>9.2f}  (the spine, not a channel)")
    lines.append("")

    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append(f"partition report: {'FAIL' if failures else 'PASS'}")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


sys.exit(main())
