#!/usr/bin/env python3
# ============================================================================
# clock_report.py : insertion delay and skew of both clocks, flat
# ============================================================================

import argparse
import json
import math
import statistics
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
JUDGED_CORNER = "SS"
BANKS_PER_LANE = 8


class CheckError(Exception):
    pass


def read_arrivals(path):
    if not path.is_file():
        raise CheckError(f"no clock arrivals {path}")
    rows = []
    unclocked = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "group", "pin", "early_ps", "late_ps"]:
        raise CheckError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("source", "port", "sram", "flop"):
            raise CheckError(f"{path}: unparsed line '{line}'")
        try:
            early, late = float(fields[3]), float(fields[4])
        except ValueError:
            raise CheckError(f"{path}: unparsed arrival in '{line}'")
        if not (math.isfinite(early) and math.isfinite(late)):
            unclocked.append(fields[2])
            continue
        rows.append({"kind": fields[0], "group": fields[1], "pin": fields[2],
                     "early": early, "late": late, "arrival": (early + late) / 2})
    return rows, unclocked


def spread(values, width):
    if not values:
        return f"{0:>{width}} {'--':>7} {'--':>7} {'--':>7}"
    return f"{len(values):>{width}} {min(values):>7.1f} {statistics.fmean(values):>7.1f} {max(values):>7.1f}"


def session_report(name, rows, lanes, judged):
    lines = [f"Session {name}", ""]
    failures = []
    groups = [f"u_lane{n}" for n in range(lanes)] + ["spine"]

    # counts
    srams = [r for r in rows if r["kind"] == "sram"]
    if len(srams) != 2 * BANKS_PER_LANE * lanes:
        failures.append(f"{name}: {len(srams)} SRAM clock pins, expected {2 * BANKS_PER_LANE * lanes}")
    for group in groups:
        if not any(r["kind"] == "flop" and r["group"] == group for r in rows):
            failures.append(f"{name}: no flop of clk in {group}")
        if group != "spine" and not any(r["kind"] == "port" and r["group"] == group for r in rows):
            failures.append(f"{name}: no arrival at {group}/clk")
    sources = [r for r in rows if r["kind"] == "source"]
    if not sources:
        failures.append(f"{name}: no cell behind the clk port")

    # summary table
    lines.append("Arrivals in ps by partition. The lane clock pin is read at the cells it drives;")
    lines.append("the SRAM lead is the mean flop arrival less the mean SRAM clock pin arrival.")
    lines.append("")
    lines.append(f"{'Group':<9} {'Clock pin':>9} {'Flops':>6} {'Min':>7} {'Mean':>7} {'Max':>7} "
                 f"{'SRAM pins':>9} {'Min':>7} {'Mean':>7} {'Max':>7} {'SRAM lead':>9}")
    for group in groups:
        flops = [r["arrival"] for r in rows if r["kind"] == "flop" and r["group"] == group]
        banks = [r["arrival"] for r in rows if r["kind"] == "sram" and r["group"] == group]
        ports = [r["arrival"] for r in rows if r["kind"] == "port" and r["group"] == group]
        port = f"{min(ports):.1f}" if ports else "--"
        lead = f"{statistics.fmean(flops) - statistics.fmean(banks):.1f}" if flops and banks else "--"
        lines.append(f"{group:<9} {port:>9} {spread(flops, 6)} {spread(banks, 9)} {lead:>9}")
    sinks = [r for r in rows if r["kind"] in ("flop", "sram")]
    flops = [r["arrival"] for r in sinks if r["kind"] == "flop"]
    banks = [r["arrival"] for r in sinks if r["kind"] == "sram"]
    lines.append(f"{'cluster':<9} {'':>9} {spread(flops, 6)} {spread(banks, 9)}")
    lines.append("")

    # limits
    if sinks:
        latest = max(sinks, key=lambda r: r["arrival"])
        earliest = min(sinks, key=lambda r: r["arrival"])
        late = max(sinks, key=lambda r: r["late"])
        skew = latest["arrival"] - earliest["arrival"]
        source = min(sources, key=lambda r: r["arrival"]) if sources else None
        lines.append(f"Latest sink      {latest['arrival']:7.1f} ps  {latest['pin']}")
        lines.append(f"Earliest sink    {earliest['arrival']:7.1f} ps  {earliest['pin']}")
        lines.append(f"Skew             {skew:7.1f} ps  (limit {SKEW_LIMIT_PS:.0f} ps)")
        lines.append(f"Latest, derated  {late['late']:7.1f} ps  {late['pin']} (late arrival, not judged)")
        if source:
            lines.append(f"Port driver      {source['arrival']:7.1f} ps  at {source['pin']}, included above")
        if judged:
            if latest["arrival"] > INSERTION_LIMIT_PS:
                over = sum(1 for r in sinks if r["arrival"] > INSERTION_LIMIT_PS)
                failures.append(f"{name}: insertion {latest['arrival']:.1f} ps at {latest['pin']}, "
                                f"{over} sinks over {INSERTION_LIMIT_PS:.0f} ps")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"{name}: skew {skew:.1f} ps over the cluster, limit {SKEW_LIMIT_PS:.0f} ps")
    else:
        failures.append(f"{name}: no clock sinks")
    lines.append("")

    # every lane clock pin and SRAM clock pin
    pins = []
    if judged:
        pins.append(f"Every lane clock pin and SRAM clock pin, {name}, in ps.")
        pins.append("")
        pins.append(f"{'Pin':<44} {'Read at':<32} {'Early':>7} {'Late':>7} {'Arrival':>8}")
        for row in sorted((r for r in rows if r["kind"] in ("port", "sram")),
                          key=lambda r: (r["group"], r["kind"] != "port", r["pin"])):
            pin, read_at = (f"{row['group']}/clk", row["pin"]) if row["kind"] == "port" else (row["pin"], "")
            pins.append(f"{pin:<44} {read_at:<32} {row['early']:>7.1f} {row['late']:>7.1f} {row['arrival']:>8.1f}")
        pins.append("")
    return lines, pins, failures


def ring_report(name, rows, judged):
    """Insertion delay of the ring_clk flops, all in the spine's ring station."""
    lines = [f"Session {name}, ring_clk", ""]
    pins = []
    failures = []
    flops = [r for r in rows if r["kind"] == "flop"]
    sources = [r for r in rows if r["kind"] == "source"]
    if not flops:
        failures.append(f"{name}: no flop of ring_clk")
        return lines, pins, failures
    if not sources:
        failures.append(f"{name}: no cell behind the ring_clk port")
    arrivals = [r["arrival"] for r in flops]
    latest = max(flops, key=lambda r: r["arrival"])
    earliest = min(flops, key=lambda r: r["arrival"])
    lines.append(f"{'Flops':>6} {'Min':>7} {'Mean':>7} {'Max':>7}")
    lines.append(spread(arrivals, 6))
    lines.append("")
    lines.append(f"Latest flop      {latest['arrival']:7.1f} ps  {latest['pin']}")
    lines.append(f"Earliest flop    {earliest['arrival']:7.1f} ps  {earliest['pin']}")
    lines.append(f"Skew             {latest['arrival'] - earliest['arrival']:7.1f} ps  (reported, not judged)")
    if judged and latest["arrival"] > INSERTION_LIMIT_PS:
        over = sum(1 for value in arrivals if value > INSERTION_LIMIT_PS)
        failures.append(f"{name}: ring_clk insertion {latest['arrival']:.1f} ps at {latest['pin']}, "
                        f"{over} flops over {INSERTION_LIMIT_PS:.0f} ps")
    lines.append("")
    if judged:
        pins.append(f"Every ring_clk flop clock pin, {name}, in ps.")
        pins.append("")
        pins.append(f"{'Pin':<76} {'Early':>7} {'Late':>7} {'Arrival':>8}")
        for row in sorted(flops, key=lambda r: r["pin"]):
            pins.append(f"{row['pin']:<76} {row['early']:>7.1f} {row['late']:>7.1f} {row['arrival']:>8.1f}")
        pins.append("")
    return lines, pins, failures


def main():
    parser = argparse.ArgumentParser(description="clock report of the flat sessions")
    parser.add_argument("--out", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()
    out = Path(arguments.out)

    try:
        path = out / "sessions.json"
        if not path.is_file():
            raise CheckError(f"no sessions recorded in {path}")
        record = json.loads(path.read_text())
        lanes = len(record["sessions"][next(iter(record["sessions"]))]["figures"]["lanes"].split(","))
        lines = [
            "Clock report of clk and ring_clk, agogo_vpu with every vpu_lane linked from its netlist",
            f"Parasitics: {record['parasitics']}",
            "Arrival: rising edge at the pin from the clock source at the clk port, midway",
            "between the early and late arrivals of the 5% derates; it includes the delay of",
            "the SDC's driving cell at the port.",
            f"Limits at {JUDGED_CORNER}: insertion at most {INSERTION_LIMIT_PS:.0f} ps to any flop or SRAM clock pin,",
            f"skew at most {SKEW_LIMIT_PS:.0f} ps over every flop and SRAM clock pin of clk. The ring_clk flops,",
            f"all in the ring station, are held to the same insertion limit; their skew is reported only.",
            "",
        ]
        failures = []
        pin_lines = []
        if JUDGED_CORNER not in arguments.corners:
            failures.append(f"no {JUDGED_CORNER} session requested")
        for mode in arguments.modes:
            for corner in arguments.corners:
                name = f"{mode}_{corner}"
                session = record["sessions"].get(name)
                if session is None or session["problems"]:
                    failures.append(f"{name}: session not run or failed")
                    continue
                rows, unclocked = read_arrivals(out / name / "clock_pins.tsv")
                if unclocked:
                    failures.append(f"{name}: clk reaches no arrival at {len(unclocked)} pins, such as {unclocked[0]}")
                section, pins, missed = session_report(name, rows, lanes, corner == JUDGED_CORNER)
                lines.extend(section)
                pin_lines.extend(pins)
                failures.extend(missed)
                rows, unclocked = read_arrivals(out / name / "ring_clock_pins.tsv")
                if unclocked:
                    failures.append(f"{name}: ring_clk reaches no arrival at {len(unclocked)} pins, "
                                    f"such as {unclocked[0]}")
                section, pins, missed = ring_report(name, rows, corner == JUDGED_CORNER)
                lines.extend(section)
                pin_lines.extend(pins)
                failures.extend(missed)
    except (CheckError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append(f"clock report: {'FAIL' if failures else 'PASS'}")
    (out / "clock_report.rpt").write_text("\n".join(lines + [""] + pin_lines) + "\n")
    print("\n".join(lines))
    print(f"report with every SRAM clock pin and ring_clk flop: {out / 'clock_report.rpt'}")
    return 1 if failures else 0


sys.exit(main())
