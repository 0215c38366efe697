#!/usr/bin/env python3
# ============================================================================
# commit_reports.py : copies of the hand-off reports for the repository
# ============================================================================
# Copies the own reports of one run into doc/reports, each under a header
# that names its generator and the run, so that reviewers read the same
# figures as chip integration. A missing report fails; nothing is skipped.

import argparse
import sys
from pathlib import Path

from report_paths import relative

# (source under the own folder, committed name, generator)
REPORTS = [
    ("flat/flat_timing.rpt", "flat_timing.rpt", "scripts/flat_timing.py"),
    ("flat/path_excerpts.rpt", "path_excerpts.rpt", "scripts/path_excerpts.py"),
    ("flat/clock_report.rpt", "clock_report.rpt", "scripts/clock_report.py"),
    ("budgets/budget_slack.rpt", "budget_slack.rpt", "scripts/budget_slack.py"),
    ("cells.rpt", "cells.rpt", "scripts/cell_mix.py"),
    ("partitions.rpt", "partitions.rpt", "scripts/partition_report.py"),
    ("ir_split.rpt", "ir_split.rpt", "scripts/ir_split.py"),
    ("min_budget/lane_min_budget.rpt", "lane_min_budget.rpt", "scripts/lane_min_budget.py"),
    ("hold_drift/hold_drift.rpt", "hold_drift.rpt", "scripts/hold_drift.py"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own", required=True, help="the own checks' folder of the run (build/own)")
    parser.add_argument("--run", required=True, help="the run, as the reports name it")
    parser.add_argument("--out", required=True, help="the folder of the committed copies")
    parser.add_argument("--only", nargs="+", help="committed names to copy, of those listed; default all")
    parser.add_argument("--suffix", default="", help="added to each committed name before .rpt")
    parser.add_argument("--build", help="the run's build folder, written as build/; default the own folder's parent")
    arguments = parser.parse_args()
    own, out = Path(arguments.own), Path(arguments.out)
    reports = REPORTS
    if arguments.only:
        unknown = sorted(set(arguments.only) - {name for _, name, _ in REPORTS})
        if unknown:
            print("commit reports: FAIL: no report named " + ", ".join(unknown), file=sys.stderr)
            return 1
        reports = [report for report in REPORTS if report[1] in arguments.only]
    missing = [source for source, _, _ in reports if not (own / source).is_file()]
    if missing:
        print("commit reports: FAIL: missing " + ", ".join(str(own / source) for source in missing), file=sys.stderr)
        return 1
    build = arguments.build or str(own.parent)
    out.mkdir(parents=True, exist_ok=True)
    for source, name, generator in reports:
        name = name.replace(".rpt", f"{arguments.suffix}.rpt")
        header = [f"# Generated file: written by {generator} in the run below and copied by",
                  "# scripts/commit_reports.py. Edit neither; run them again.",
                  f"# Run: {arguments.run}",
                  ""]
        text = relative((own / source).read_text(), ".", build, [(str(own), "build/own")])
        (out / name).write_text("\n".join(header) + text)
        print(f"commit reports: {out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
