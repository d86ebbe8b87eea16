#!/usr/bin/env python3
"""SRAM clock checks of the clock report, on made-up session output"""

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "signoff"))
import clock_report  # noqa: E402
from flow_settings import CheckError  # noqa: E402

PINS = ["u_a/u_macro/clk", "u_b/u_macro/clk"]
MEANS = {"ss": 366.8, "tt": 279.0, "ff": 230.0}


def session(slews, pins=PINS, launch_offset=10.0):
    lines = []
    for corner, mean in MEANS.items():
        lines.append(f"LATENCY\tclk\t{corner}\t7698\t{mean - 30}\t{mean + 30}\t{mean}")
        for pin in pins:
            lines.append(f"MACRO\tclk\t{corner}\t{pin}\t{mean - 90}")
            lines.append(f"LAUNCH\tclk\t{corner}\t{pin}\t{mean + launch_offset}")
            lines.append(f"LAUNCH\tclk\t{corner}\t{pin}\t{mean - launch_offset}")
    for pin, slew in zip(pins, slews):
        for corner in MEANS:
            lines.append(f"MACRO_SLEW\t{corner}\t{pin}\t{slew}")
    return "\n".join(lines) + "\n"


def check(name, problems, expected):
    found = any(expected in problem for problem in problems) if expected else not problems
    print(f"{'ok' if found else 'WRONG'}: {name}: {problems or 'no problem'}")
    return found


def main():
    results = []
    rows, problems = clock_report.sram_clocks(session([40.0, 45.0]), 2, 60.0)
    results.append(check("slews within the limit", problems, None))
    results.append(rows[0][2] == "90.0 / 90.0" and rows[0][1] == "40.0")

    rows, problems = clock_report.sram_clocks(session([40.0, 45.0]), 2, 42.0)
    results.append(check("limit below a measured slew", problems, "u_b/u_macro/clk slew 45.0 ps at TT is over 42"))

    rows, problems = clock_report.sram_clocks(session([40.0], pins=PINS[:1]), 2, 60.0)
    results.append(check("a missing SRAM clock pin", problems, "1 SRAM clock pins measured for 2 macros"))

    text = "\n".join(line for line in session([40.0, 45.0]).splitlines()
                     if not line.startswith(f"MACRO_SLEW\ttt\t{PINS[1]}"))
    rows, problems = clock_report.sram_clocks(text, 2, 60.0)
    results.append(check("no slew at TT", problems, f"{PINS[1]} has no slew at TT"))

    text = "\n".join(line for line in session([40.0, 45.0]).splitlines() if not line.startswith("LAUNCH\tclk\tff"))
    rows, problems = clock_report.sram_clocks(text, 2, 60.0)
    results.append(check("no launching register at FF", problems, "has no lead at FF"))

    lines = clock_report.mean_moves(session([40.0, 45.0]).replace("\t366.8\n", "\t373.0\n"), 5.0)
    flagged = [line for line in lines if "FLAG" in line]
    results.append(check("a mean moved by 6.2 ps", flagged, "at SS is 373.0 ps, +6.2 ps"))
    try:
        clock_report.mean_moves("", 5.0)
        results.append(check("no register mean", [], "no clk register mean"))
    except CheckError as error:
        results.append(check("no register mean", [str(error)], "no clk register mean at SS"))

    if not all(results):
        print("FAIL test_clock_report")
        sys.exit(1)
    print("PASS test_clock_report")


if __name__ == "__main__":
    main()
