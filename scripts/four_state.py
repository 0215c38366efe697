#!/usr/bin/env python3
# ============================================================================
# four_state.py : four-state reset simulation of the cluster
# ============================================================================

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_common
from sim_common import ROOT, fail

LANE_ODB = ROOT / "build/vpu_lane/results/asap7/vpu_lane/base/6_final.odb"
TOP_ODB = ROOT / "build/agogo_vpu/results/asap7/agogo_vpu/base/6_final.odb"
HARNESS = ROOT / "tb/four_state_tb.sv"
SUMMARY = re.compile(r"^four_state_tb: (\d+) samples, (\d+) unknown, (\d+) signals$", re.M)
START = re.compile(r"^four_state_tb: (\d+) output bits unknown at start$", re.M)
UNKNOWN = re.compile(r"^UNKNOWN (\d+) (\S+) = (\S+)$", re.M)


def rtl_sources(replacements):
    """The cluster's RTL from design.json, with any file replaced by a copy."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for original, copy in replacements.items():
        matches = [i for i, path in enumerate(files) if path.resolve() == original.resolve()]
        if len(matches) != 1:
            fail(f"{original} is not a source of design.json")
        files[matches[0]] = copy
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    return files


def simulate(name, sources, work, idle):
    """Builds and runs the harness in Icarus; returns the unknown outputs."""
    work.mkdir(parents=True, exist_ok=True)
    command, build = sim_common.icarus([HARNESS, *sources], "four_state_tb", {}, work,
                                       work / "build.log", flags=["-gsupported-assertions"])
    log = work / "simulation.log"
    seconds = sim_common.run([*command, f"+idle={idle}"], log, cwd=work)
    text = log.read_text(errors="replace")
    summary = SUMMARY.search(text)
    if summary is None:
        fail(f"{name}: the harness printed no summary, see {log}")
    samples, unknowns, signals = (int(v) for v in summary.groups())
    if samples == 0:
        fail(f"{name}: no output was sampled")
    start = START.search(text)
    if start is None or int(start.group(1)) == 0:
        fail(f"{name}: no output was unknown before the first clock edge, so flops do not start at X")
    found = UNKNOWN.findall(text)
    if len(found) != signals:
        fail(f"{name}: {signals} unknown signals in the summary, {len(found)} listed")
    print(f"{name}: build {build:.0f} s, simulation {seconds:.0f} s, {start.group(1)} output bits "
          f"unknown at start, {samples} samples after reset, {unknowns} unknown in {signals} signals")
    for stamp, signal, value in found:
        print(f"  {signal} unknown at {int(stamp) / 100:.2f} ns: {value}")
    return [(name, signal) for _, signal, _ in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build/sim_checks/four_state")
    parser.add_argument("--gates", action="store_true", help="also simulate the gate netlists")
    parser.add_argument("--lane-odb", type=Path, default=LANE_ODB)
    parser.add_argument("--top-odb", type=Path, default=TOP_ODB)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate a copy in place of an RTL file")
    parser.add_argument("--idle", type=int, default=200, help="clk cycles after both resets")
    args = parser.parse_args()

    started = time.monotonic()
    work = args.out.resolve()
    replacements = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        replacements[ROOT / original] = Path(copy).resolve()

    # register transfer level
    # Icarus has no concurrent assertions, so those of the RTL are left out.
    models = [sim_common.SRAM_MODEL, sim_common.GATE_MODEL]
    unknown = simulate("rtl", [*rtl_sources(replacements), *models], work / "rtl", args.idle)

    # gates
    if args.gates:
        gates = work / "gates"
        gates.mkdir(parents=True, exist_ok=True)
        sim_common.write_netlist(args.lane_odb, gates / "vpu_lane.v", gates / "write_lane.log")
        sim_common.write_netlist(args.top_odb, gates / "agogo_vpu.v", gates / "write_top.log")
        cells = sim_common.cell_library(gates / "cells.v")
        netlists = [gates / "agogo_vpu.v", gates / "vpu_lane.v"]
        unknown += simulate("gates", [*netlists, cells, *models], gates, args.idle)

    print(f"total {time.monotonic() - started:.0f} s")
    for level, signal in unknown:
        print(f"FAIL: {level}: {signal} is unknown after reset")
    if unknown:
        sys.exit(1)
    levels = "RTL and gates" if args.gates else "RTL"
    print(f"four-state: no control output unknown after reset ({levels})")


if __name__ == "__main__":
    main()
