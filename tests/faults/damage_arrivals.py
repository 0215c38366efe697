#!/usr/bin/env python3
# ============================================================================
# damage_arrivals.py : delays the last flop of a clock arrival table
# ============================================================================

import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("table", help="clock arrival table, changed in place")
parser.add_argument("--add", type=float, required=True, help="ps added to the last flop's arrivals")
arguments = parser.parse_args()

path = Path(arguments.table)
lines = path.read_text().splitlines()
flops = [index for index, line in enumerate(lines) if line.startswith("flop\t")]
if not flops:
    raise SystemExit(f"{path}: no flop")
fields = lines[flops[-1]].split("\t")
fields[3] = f"{float(fields[3]) + arguments.add:.2f}"
fields[4] = f"{float(fields[4]) + arguments.add:.2f}"
lines[flops[-1]] = "\t".join(fields)
path.write_text("\n".join(lines) + "\n")
print(f"{path}: {fields[2]} delayed by {arguments.add:g} ps")
