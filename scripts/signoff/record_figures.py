#!/usr/bin/env python3
"""Write runs/signoff.csv, the figures that sign-off's record check holds a run to,
from the report.json of a whole sign-off run."""
import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIGURES = ["bench_cycles_per_vector", "bench_group_cycles_max", "bench_lanes", "cell_area_um2",
           "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns",
           "lane_cycles_per_vector", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns",
           "synth_cells", "timed_endpoints", "wire_length_um"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", type=Path, help="report.json of a whole sign-off run")
parser.add_argument("--output", type=Path, default=ROOT / "runs" / "signoff.csv")
arguments = parser.parse_args()

report = json.loads(arguments.report.read_text())
if "figures" not in report:
    sys.exit(f"record_figures: {arguments.report} has no figures")
figures = report["figures"]
missing = [name for name in FIGURES if name not in figures]
if missing:
    sys.exit(f"record_figures: {arguments.report} lacks {', '.join(missing)}")

with open(arguments.output, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    for name in FIGURES:
        value = figures[name]
        value = value["value"] if isinstance(value, dict) else value
        text = f"{value:.6g}" if isinstance(value, float) and not float(value).is_integer() else f"{int(value)}"
        writer.writerow([report["name"], name, text])
print(f"record_figures: {len(FIGURES)} figures of {report['name']} written to {arguments.output}")
