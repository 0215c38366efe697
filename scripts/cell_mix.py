#!/usr/bin/env python3
# ============================================================================
# cell_mix.py : hold buffer area and SLVT share per level
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    # The database API lives in OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__, *sys.argv[1:]])

HOLD_SHARE_LIMIT_PCT = 10.0
SLVT_SHARE_LIMIT_PCT = 25.0

# repair_timing names every buffer that it inserts for hold "hold<N>"
# (resizer, hold repair), and later resizing keeps the name.
HOLD_BUFFER = re.compile(r"^hold\d+$")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Cells that carry no logic: fill and decap (LEF class CORE SPACER), taps
# and end caps (CORE WELLTAP, ENDCAP), antenna diodes.
PHYSICAL_TYPES = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "taps and end caps",
                  "CORE_ANTENNACELL": "antenna cells"}
PHYSICAL_NAMES = [(re.compile(r"^(FILLER|DECAP)"), "fill and decap"), (re.compile(r"^TAPCELL"), "taps and end caps")]


def excluded_kind(master):
    if master.isBlock():
        return "macros"
    kind = PHYSICAL_TYPES.get(master.getType())
    if kind is None and master.getType().startswith("ENDCAP"):
        kind = "taps and end caps"
    for pattern, name in PHYSICAL_NAMES:
        if kind is None and pattern.match(master.getName()):
            kind = name
    return kind


def measure(design, path):
    if not Path(path).is_file():
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getName() != design:
        raise RuntimeError(f"{path} holds {block.getName()}, not {design}")
    square = block.getDbUnitsPerMicron() ** 2

    figures = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "excluded": Counter(),
               "threshold": Counter(), "threshold_area": Counter(), "hold_masters": Counter()}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = excluded_kind(master)
        if kind is not None:
            figures["excluded"][kind] += 1
            continue
        area = master.getWidth() * master.getHeight() / square
        found = THRESHOLD.search(master.getName())
        if not found:
            unknown.append(master.getName())
            continue
        figures["cells"] += 1
        figures["area"] += area
        figures["threshold"][found.group(1)] += 1
        figures["threshold_area"][found.group(1)] += area
        if HOLD_BUFFER.match(inst.getName()):
            figures["hold"] += 1
            figures["hold_area"] += area
            figures["hold_masters"][master.getName()] += 1
    if unknown:
        raise RuntimeError(f"{path}: {len(unknown)} cells of no known threshold voltage, such as {unknown[0]}")
    if not figures["cells"]:
        raise RuntimeError(f"{path}: no standard cells")
    return figures


def main():
    parser = argparse.ArgumentParser(description="hold buffer area and SLVT share of both levels")
    parser.add_argument("--lane", required=True, help="the lane's routed database")
    parser.add_argument("--top", required=True, help="the top's routed database")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        levels = {"vpu_lane": measure("vpu_lane", arguments.lane), "agogo_vpu": measure("agogo_vpu", arguments.top)}
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1

    lines.append("Standard cells by level, without macros, fill, decap, taps and end caps.")
    lines.append(f"Lane: {arguments.lane}")
    lines.append(f"Top:  {arguments.top}")
    lines.append("")
    lines.append(f"{'Level':<10} {'Cells':>7} {'Area um2':>10} {'Hold bufs':>9} {'Hold um2':>9} {'Hold share':>10} "
                 f"{'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT share':>10} {'SLVT area':>9}")
    for design, figures in levels.items():
        hold_share = 100.0 * figures["hold_area"] / figures["area"]
        slvt_share = 100.0 * figures["threshold"]["SL"] / figures["cells"]
        slvt_area = 100.0 * figures["threshold_area"]["SL"] / figures["area"]
        lines.append(f"{design:<10} {figures['cells']:>7} {figures['area']:>10.1f} {figures['hold']:>9} "
                     f"{figures['hold_area']:>9.1f} {hold_share:>9.2f}% {figures['threshold']['L']:>7} "
                     f"{figures['threshold']['R']:>7} {figures['threshold']['SL']:>7} {slvt_share:>9.2f}% "
                     f"{slvt_area:>8.2f}%")
        if hold_share >= HOLD_SHARE_LIMIT_PCT:
            failures.append(f"{design}: hold buffers are {hold_share:.2f}% of the standard-cell area, "
                            f"limit under {HOLD_SHARE_LIMIT_PCT:.0f}%")
        if slvt_share > SLVT_SHARE_LIMIT_PCT:
            failures.append(f"{design}: SLVT is {slvt_share:.2f}% of the cells, limit {SLVT_SHARE_LIMIT_PCT:.0f}%")
    lines.append("")
    lines.append("Cells left out of the counts above:")
    for design, figures in levels.items():
        excluded = ", ".join(f"{count} {kind}" for kind, count in sorted(figures["excluded"].items()))
        lines.append(f"  {design}: {excluded or 'none'}")
    lines.append("Hold buffers by master:")
    for design, figures in levels.items():
        masters = ", ".join(f"{count} {name}" for name, count in figures["hold_masters"].most_common())
        lines.append(f"  {design}: {masters or 'none'}")
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append(f"cell mix: {'FAIL' if failures else 'PASS'}")

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


sys.exit(main())
