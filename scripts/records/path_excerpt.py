#!/usr/bin/env python3
"""Excerpt of the worst path in an OpenSTA report_checks report, as a reStructuredText literal block"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"

# Rows of the path table: up to five numbers (fanout, cap, slew, delay, time),
# an optional edge, then a pin with its cell or one of the tool's own terms
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+){{1,5}})(?:([\^v])\s+)?(.*?)\s*$")
PIN = re.compile(r"^(\S+)\s+\(([^()]+)\)$")
TERM = re.compile("^(?:" + "|".join([
    r"clock \S+ \((?:rise|fall) edge\)",
    r"clock source latency",
    r"clock network delay \((?:ideal|propagated)\)",
    r"(?:input|output) external delay",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"library (?:setup|hold) time",
    r"(?:max|min)_delay",
    r"time (?:borrowed from|given to) (?:endpoint|startpoint)",
    r"(?:source )?latency",
]) + ")$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)\s*$")
SLACK_ROW = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
RULE = re.compile(r"^-{20,}\s*$")
HEADER = re.compile(r"^\s*(?:\w+\s+)*Delay\s+Time\s+Description\s*$")


class ReportError(Exception):
    pass


def read_paths(lines):
    paths = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith("Startpoint:"):
            index += 1
            continue
        first = index + 1
        path = {"line": first}

        # Heading lines, some wrapped onto a second line
        fields = {}
        key = None
        while index < len(lines) and not HEADER.match(lines[index]):
            text = lines[index]
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner):\s*(.*)$", text)
            if match:
                key = match.group(1)
                fields[key] = match.group(2).strip()
            elif key in ("Startpoint", "Endpoint") and text.startswith(" ") and text.strip():
                fields[key] += " " + text.strip()
            elif text.strip():
                raise ReportError(f"line {index + 1}: unexpected line in a path heading: {text.strip()}")
            index += 1
        for name in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if name not in fields:
                raise ReportError(f"line {first}: path without a '{name}' line")
        if index >= len(lines):
            raise ReportError(f"line {first}: path without its table")
        path.update(fields)
        index += 1
        if index >= len(lines) or not RULE.match(lines[index]):
            raise ReportError(f"line {index + 1}: no rule under the table header")
        index += 1

        # Table rows up to the slack
        rows = []
        arrival = required = slack = None
        section = "arrival"
        while index < len(lines):
            text = lines[index]
            index += 1
            if not text.strip() or RULE.match(text):
                continue
            match = SLACK_ROW.match(text)
            if match:
                slack = (float(match.group(1)), match.group(1), f"slack ({match.group(2)})")
                break
            match = TOTAL_ROW.match(text)
            if match:
                if match.group(2) == "data arrival time":
                    arrival = arrival or (match.group(1), match.group(2))
                    section = "required"
                else:
                    required = required or (match.group(1), match.group(2))
                continue
            match = ROW.match(text)
            if match:
                numbers = match.group(1).split()
                edge = match.group(2) or " "
                description = match.group(3)
                pin = PIN.match(description)
                if pin or TERM.match(description):
                    if section == "required":
                        continue
                    if len(numbers) >= 2:
                        rows.append({"delay": numbers[-2], "time": numbers[-1], "edge": edge,
                                     "pin": pin.group(1) if pin else description,
                                     "cell": pin.group(2) if pin else None})
                        continue
            raise ReportError(f"line {index}: unparsed row in the path table: {text.strip()}")
        if None in (arrival, required, slack):
            raise ReportError(f"line {first}: path without its arrival, required or slack line")
        path.update(rows=rows, arrival=arrival, required=required, slack=slack)
        paths.append(path)
    return paths


def data_path(path):
    # The data path starts at the startpoint's first pin, or at the input
    # delay of a port; the rows before it are the launch clock.
    start = path["Startpoint"].split(" (")[0]
    rows = path["rows"]
    for index, row in enumerate(rows):
        if row["pin"] == start or row["pin"].startswith(start + "/"):
            if index > 0 and rows[index - 1]["pin"] == "input external delay":
                return rows[index - 1:]
            return rows[index:]
    raise ReportError(f"line {path['line']}: startpoint {start} not found in its path")


def excerpt(path, count, label, total):
    # The launch row and the endpoint's pin are always shown, and of the
    # stages between them the ones with the largest delays.
    rows = data_path(path)
    middle = range(1, len(rows) - 1)
    kept = set(sorted(middle, key=lambda index: -float(rows[index]["delay"]))[:count])
    kept |= {0, len(rows) - 1}
    corner = f", corner {path['Corner']}" if "Corner" in path else ""
    lines = [
        f"{label}: worst of {total} paths (group {path['Path Group']}, {path['Path Type']}{corner})",
        f"Startpoint: {path['Startpoint']}",
        f"Endpoint: {path['Endpoint']}",
        "",
        f"{'Delay':>8} {'Time':>8}   Description",
    ]
    skipped = []

    def flush():
        if skipped:
            delay = sum(float(rows[index]["delay"]) for index in skipped)
            noun = "stage" if len(skipped) == 1 else "stages"
            lines.append(f"{delay:8.2f} {rows[skipped[-1]]['time']:>8}   ({len(skipped)} {noun} left out)")
            skipped.clear()

    for index, row in enumerate(rows):
        if index not in kept:
            skipped.append(index)
            continue
        flush()
        cell = f" ({row['cell']})" if row["cell"] else ""
        lines.append(f"{row['delay']:>8} {row['time']:>8} {row['edge']} {row['pin']}{cell}")
    flush()
    lines.append("")
    for value, name in (path["arrival"], path["required"], path["slack"][1:]):
        lines.append(f"{'':>8} {value:>8}   {name}")
    return "::\n\n" + "".join(f"    {line}".rstrip() + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report_checks text report")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--cells", type=int, default=12, help="stages kept, largest delays first")
    parser.add_argument("--group", help="only paths of this path group")
    parser.add_argument("--label", help="first line of the excerpt (default: the report's path)")
    arguments = parser.parse_args()

    try:
        if arguments.cells < 1:
            raise ReportError("--cells must be at least 1")
        lines = arguments.report.read_text().splitlines()
        paths = read_paths(lines)
        if arguments.group:
            paths = [path for path in paths if path["Path Group"] == arguments.group]
        if not paths:
            raise ReportError("no path found")
        worst = min(paths, key=lambda path: path["slack"][0])
        text = excerpt(worst, arguments.cells, arguments.label or str(arguments.report), len(paths))
    except (OSError, ReportError) as error:
        print(f"path_excerpt: {arguments.report}: {error}", file=sys.stderr)
        return 1

    arguments.output.write_text(text)
    print(f"path_excerpt: {arguments.output}: slack {worst['slack'][0]:.2f} ps, "
          f"{worst['Startpoint'].split(' (')[0]} to {worst['Endpoint'].split(' (')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
