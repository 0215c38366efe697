#!/usr/bin/env python3
# ============================================================================
# damage_min_ports.py : port tables with a late scoreboard capture
# ============================================================================

import argparse
from pathlib import Path

# One port of each group, at the figures of an earlier run, in ps. The
# scoreboard output's FF figure is raised so far that its budget falls
# below the lane constraints' minimum delay.
ROWS = [
    ("u_lane0", "iss_count[0]", "issue", "input", 57.64, 24.70),
    ("u_lane4", "ld_data[0]", "load", "input", 70.93, 26.78),
    ("u_lane1", "ld_credit", "credit", "output", 12.25, 6.35),
    ("u_lane0", "st_data[0]", "store", "output", 41.00, 22.47),
    ("u_lane3", "st_credit", "st_credit", "input", 77.56, 34.93),
    ("u_lane2", "sb_done[0]", "scoreboard", "output", 65.36, 47.02 + 30.0),
]

parser = argparse.ArgumentParser()
parser.add_argument("out", help="folder for func_SS and func_FF")
arguments = parser.parse_args()

for corner, column in (("SS", 4), ("FF", 5)):
    folder = Path(arguments.out) / f"func_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["lane\tport\tgroup\tdirection\tvalue_ps\tcell"]
    for row in ROWS:
        lines.append("\t".join([row[0], row[1], row[2], row[3], f"{row[column]:.2f}", "DFFHQNx1_ASAP7_75t_R"]))
    (folder / "min_ports.tsv").write_text("\n".join(lines) + "\n")
