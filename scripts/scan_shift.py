#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain shift simulation of lane and cluster
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
import sim_common
from sim_common import ROOT, fail

LANE_ODB = ROOT / "build/vpu_lane/results/asap7/vpu_lane/base/6_final.odb"
TOP_ODB = ROOT / "build/agogo_vpu/results/asap7/agogo_vpu/base/6_final.odb"
LANE_CHAINS = 4
SYNC_MODULE = "vpu_sync2"


def sync_first_stages():
    """Patterns for the first flop of every vpu_sync2 instance in the RTL."""
    names = set()
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        names.update(re.findall(rf"\b{SYNC_MODULE}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.S))
    return [re.compile(rf"(^|\.){name}\.stage1($|\$|\[)") for name in sorted(names)]


def flop_name(name):
    return name.split("/")[-1].lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
def trace_level(module, chains, blocks, limit, syncs, problems):
    traced = []
    for index in range(chains):
        chain = netlist.trace_chain(module, index, blocks, limit)
        for problem in chain.problems:
            problems.append(f"{module.name}: {problem}")
        if None in chain.clocks:
            problems.append(f"{module.name} chain {index}: a flop's clock reaches no clock port")
        if len(chain.clocks - {None}) > 1:
            problems.append(f"{module.name} chain {index}: mixes clocks {sorted(chain.clocks - {None})}")
        if len(chain.flops) > limit:
            problems.append(f"{module.name} chain {index}: {len(chain.flops)} flops, above {limit}")
        if chain.flops and any(p.search(flop_name(chain.flops[-1])) for p in syncs):
            problems.append(f"{module.name} chain {index}: ends on synchronizer stage {chain.flops[-1]}")
        traced.append(chain)
    return traced


def loose_flops(module, traced):
    chained = {name for chain in traced for name in chain.flops if "/" not in name}
    flops = [i.name for i in module.instances if netlist.SCAN_FLOP.match(i.cell) or i.cell.startswith("DFF")]
    return [name for name in flops if name not in chained]


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def read_record(path, chains, ring_chain, cycles):
    """Input and output bit strings of every chain, index 0 first."""
    streams = {k: (["?"] * cycles, ["?"] * cycles) for k in range(chains)}
    lines = Path(path).read_text().split("\n") if Path(path).is_file() else []
    seen = {"clk": 0, "ring": 0}
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in seen or len(fields[2]) != chains or len(fields[3]) != chains:
            fail(f"unparsed record line: {line[:80]}")
        clock, t = fields[0], int(fields[1])
        seen[clock] += 1
        for k in range(chains):
            if (k == ring_chain) == (clock == "ring"):
                streams[k][0][t] = fields[2][chains - 1 - k]
                streams[k][1][t] = fields[3][chains - 1 - k]
    if seen["clk"] != cycles or (ring_chain >= 0 and seen["ring"] != cycles):
        fail(f"{path}: {seen} records, {cycles} expected")
    return {k: ("".join(a), "".join(b)) for k, (a, b) in streams.items()}


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def shift_delay(stream_in, stream_out, overlap):
    """(delay, inverted) at which the output repeats the input, or None."""
    cycles = len(stream_in)
    for delay in range(0, cycles - overlap + 1):
        window = stream_out[delay:]
        source = stream_in[:cycles - delay]
        if window == source:
            return delay, False
        if window == invert(source):
            return delay, True
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def clock_text(chain):
    return ",".join(sorted(str(c) for c in chain.clocks)) or "-"


def print_structure(title, chains):
    print()
    print(title)
    print(f"  {'chain':>5} {'clock':<13} {'flops':>6} {'inverters':>9}  last flop")
    for index, chain in enumerate(chains):
        last = flop_name(chain.flops[-1]) if chain.flops else "-"
        print(f"  {index:>5} {clock_text(chain):<13} {len(chain.flops):>6} {chain.inversions:>9}  {last}")


def compare(chains, streams, overlap, part, problems):
    """Measured shift length and inversion of each chain against its netlist."""
    print()
    print("simulation")
    print(f"  {'chain':>5} {'part':<12} {'flops':>6} {'length':>7} {'output':<9} result")
    for index, chain in enumerate(chains):
        stream_in, stream_out = streams[index]
        found = shift_delay(stream_in, stream_out, overlap)
        if found is None:
            length, output, result = "-", "-", "FAIL"
            tail = stream_out[-overlap:]
            unknown = tail.count("x") + tail.count("z")
            detail = f", {unknown} of its last {overlap} bits unknown" if unknown else ""
            problems.append(f"chain {index} ({part(index)}): scan_out is no delayed copy of scan_in{detail}")
        else:
            delay, inverted = found
            length, output = str(delay), "inverted" if inverted else "true"
            result = "ok"
            if delay != len(chain.flops) or inverted != bool(chain.parity):
                result = "FAIL"
                problems.append(f"chain {index} ({part(index)}): shifts {delay} cycles {output}, the netlist has "
                                f"{len(chain.flops)} flops and {chain.inversions} inverters")
            elif chain.problems:
                result = "FAIL"
        print(f"  {index:>5} {part(index):<12} {len(chain.flops):>6} {length:>7} {output:<9} {result}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-odb", type=Path, default=LANE_ODB)
    parser.add_argument("--top-odb", type=Path, default=TOP_ODB)
    parser.add_argument("--lane-only", action="store_true", help="trace and simulate the lone lane")
    parser.add_argument("--structure-only", action="store_true", help="trace the chains, simulate nothing")
    parser.add_argument("--out", type=Path, default=ROOT / "build/sim_checks/scan_shift")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--margin", type=int, default=256, help="cycles compared on the longest chain")
    parser.add_argument("--hold", type=int, default=8, help="cycles that each pattern bit is held")
    parser.add_argument("--limit", type=int, default=1000, help="flops a chain at most")
    parser.add_argument("--cores", type=int, default=4)
    args = parser.parse_args()

    started = time.monotonic()
    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    # netlists
    lane_netlist = work / "vpu_lane.v"
    top_netlist = work / "agogo_vpu.v"
    sim_common.write_netlist(args.lane_odb, lane_netlist, work / "write_lane.log")
    sources = [lane_netlist]
    if not args.lane_only:
        sim_common.write_netlist(args.top_odb, top_netlist, work / "write_top.log")
        sources.insert(0, top_netlist)
    print(f"netlists written from {args.lane_odb}" + ("" if args.lane_only else f" and {args.top_odb}"))

    # cell models
    cells = sim_common.cell_library(work / "cells.v")
    outputs = netlist.output_pins([cells, sim_common.SRAM_MODEL, sim_common.GATE_MODEL])

    # lane structure
    syncs = sync_first_stages()
    if not syncs:
        fail(f"no {SYNC_MODULE} instance found in the RTL")
    try:
        lane = netlist.read_netlist(lane_netlist, outputs)["vpu_lane"]
    except (ValueError, KeyError) as error:
        fail(f"lane netlist: {error}")
    lane_chains = trace_level(lane, LANE_CHAINS, {}, args.limit, syncs, problems)
    loose = loose_flops(lane, lane_chains)
    if loose:
        problems.append(f"vpu_lane: {len(loose)} flops on no chain, such as {flop_name(loose[0])}")
    print_structure("vpu_lane netlist", lane_chains)
    chains = lane_chains

    def part(index):
        return "lane"

    # cluster structure
    if not args.lane_only:
        try:
            top = netlist.read_netlist(top_netlist, outputs)["agogo_vpu"]
        except (ValueError, KeyError) as error:
            fail(f"top netlist: {error}")
        high, low = top.widths.get("scan_in", (0, 0))
        count = abs(high - low) + 1
        lanes = sum(1 for i in top.instances if i.cell == "vpu_lane")
        if count != 4 * lanes + 5:
            problems.append(f"agogo_vpu: {count} chains for {lanes} lanes, {4 * lanes + 5} expected")
        chains = trace_level(top, count, {"vpu_lane": lane_chains}, args.limit, syncs, problems)
        loose = loose_flops(top, chains)
        if loose:
            problems.append(f"agogo_vpu: {len(loose)} spine flops on no chain, such as {flop_name(loose[0])}")
        for index, chain in enumerate(chains[4 * lanes:], start=4 * lanes):
            clock = "ring_clk" if index == count - 1 else "clk"
            if chain.clocks != {clock}:
                problems.append(f"agogo_vpu chain {index}: clocks {clock_text(chain)}, {clock} expected")
        print_structure("agogo_vpu netlist, lanes' chains included", chains)

        def part(index):
            return f"lane {index // 4}" if index < 4 * lanes else "spine"

    if args.structure_only:
        for problem in problems:
            print(f"FAIL: {problem}")
        if problems:
            sys.exit(1)
        print(f"scan structure: {len(chains)} chains traced, nothing simulated")
        return

    # simulation
    cycles = max(len(chain.flops) for chain in chains) + args.margin
    defines = {} if args.lane_only else {"CLUSTER": None, "CLUSTER_CHAINS": len(chains)}
    models = [sim_common.SRAM_MODEL, sim_common.GATE_MODEL, cells]
    harness = ROOT / "tb/scan_shift_tb.sv"
    if args.simulator == "verilator":
        config = work / "no_inline.vlt"
        config.write_text('`verilator_config\nno_inline -module "vpu_lane"\n')
        command, build = sim_common.verilator([harness, *sources, *models], "scan_shift_tb", defines,
                                              work, work / "build.log", args.cores, config=config)
    else:
        command, build = sim_common.icarus([harness, *sources, *models], "scan_shift_tb", defines,
                                           work, work / "build.log")
    record = work / "scan_shift.rec"
    record.unlink(missing_ok=True)
    simulation = sim_common.run([*command, f"+cycles={cycles}", f"+hold={args.hold}", f"+record={record}"],
                                work / "simulation.log", cwd=work)
    ring_chain = -1 if args.lane_only else len(chains) - 1
    streams = read_record(record, len(chains), ring_chain, cycles)
    compare(chains, streams, args.margin // 2, part, problems)

    print()
    print(f"{args.simulator}: build {build:.0f} s, {cycles} shift cycles in {simulation:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"scan shift: {len(chains)} chains shift their netlist length and inversion")


if __name__ == "__main__":
    main()
