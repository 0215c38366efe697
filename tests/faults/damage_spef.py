#!/usr/bin/env python3
# ============================================================================
# damage_spef.py : writes a damaged copy of a SPEF
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--scale", type=float, default=1.0, help="factor on every resistance and capacitance")
parser.add_argument("--drop", action="store_true", help="leave out the first net with two or more loads")
parser.add_argument("--cut", action="store_true", help="cut the first resistor line in half")
arguments = parser.parse_args()

scaled = 0
dropped = None
cut = None
section = None
held = []

with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        fields = line.split()
        if line.startswith("*D_NET"):
            section = "net"
            held = []
            if arguments.scale != 1.0:
                line = f"*D_NET {fields[1]} {float(fields[2]) * arguments.scale:.6g}\n"
        elif line.startswith(("*CONN", "*CAP", "*RES")):
            section = line.strip()
        elif line.startswith("*END"):
            section = None
        elif section in ("*CAP", "*RES") and len(fields) >= 3 and arguments.scale != 1.0:
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * arguments.scale:.6g}"]) + "\n"
            scaled += 1
        if arguments.cut and cut is None and section == "*RES" and len(fields) >= 4:
            cut = line.strip()
            line = line.rstrip("\n")[:len(line) // 2] + "\n"

        # One whole net is held back until its end, then dropped.
        if arguments.drop and dropped is None and (section is not None or line.startswith("*END")) and \
                (held or line.startswith("*D_NET")):
            held.append(line)
            if line.startswith("*END"):
                loads = sum(1 for entry in held if entry.startswith("*I") and entry.split()[2] == "I")
                if loads >= 2:
                    dropped = held[0].split()[1]
                else:
                    target.writelines(held)
                held = []
            continue
        target.write(line)

if arguments.drop and dropped is None:
    print("FAIL: no net to drop")
    sys.exit(1)
if arguments.cut and cut is None:
    print("FAIL: no resistor line to cut")
    sys.exit(1)
print(f"{arguments.target}: {scaled} values scaled by {arguments.scale}, net dropped: {dropped}, line cut: {cut}")
