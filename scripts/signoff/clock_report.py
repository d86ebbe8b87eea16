#!/usr/bin/env python3
"""Utilization, clock insertion delay and skew of kiska_irc at SS, TT and FF"""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import ROOT, CheckError  # noqa: E402
import timing_session  # noqa: E402

NAME = "clock_report"
CORNERS = ["ss", "tt", "ff"]

# The latency of a register is the one the func SDC's port budgets use: its
# active edge, midway between early and late, with the SRAM clock pins and
# the clock gates left out. It is measured only on propagated clocks.
MEASURE = r"""
# Utilization: cells, taps and macros over the core, fillers and decaps aside
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
  } else {
    incr cells
  }
}
puts "UTILIZATION\t$core_area\t$used\t$cells\t$macros"

if {[namespace exists ::clock_arrival]} {
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      puts "UNMEASURED\t$name"
      continue
    }
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set total 0.0
      foreach value $values {
        set total [expr {$total + $value}]
      }
      set minimum [tcl::mathfunc::min {*}$values]
      set maximum [tcl::mathfunc::max {*}$values]
      puts "LATENCY\t$name\t$corner\t[llength $values]\t$minimum\t$maximum\t[expr {$total / [llength $values]}]"
    }
  }
} else {
  puts "MISSING\tthe func SDC did not load the clock arrival measurement"
}
"""


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Utilization (cells, taps and macros over the core area) and, per clock and "
                    "corner (SS, TT, FF), the minimum, maximum and mean insertion delay at the "
                    "register clock pins and the skew between them, from a post-CTS or routed "
                    "database. Uses final_<corner>.spef beside the database (final_slow.spef for "
                    "SS, final_fast.spef for FF, and one of them for TT, since the kit has one set "
                    "of extraction rules), else estimated parasitics. Fails without a clock tree.")
    parser.add_argument("database", type=Path, nargs="?", default=ROOT / "build" / "flow" / "final.odb",
                        help="post-CTS or routed database (default build/flow/final.odb)")
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}", type=Path, help=f"{corner.upper()} parasitics")
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "scripts" / "clock_report.rst")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if not arguments.database.is_file():
        raise CheckError(f"{arguments.database} not found")
    build = ROOT / "build" / "scripts" / "clock"
    build.mkdir(parents=True, exist_ok=True)
    values = timing_session.settings(CORNERS)
    spefs = {corner: timing_session.find_spef(arguments.database, corner,
                                              getattr(arguments, f"spef_{corner}"))
             for corner in CORNERS}

    text = timing_session.run(
        timing_session.preamble(arguments.database.resolve(), CORNERS, values, spefs, "auto")
        + MEASURE, build, "clock_report", arguments.threads)
    missing = timing_session.records(text, "MISSING")
    if missing:
        raise CheckError(missing[0][0])
    tree, tree_cells = timing_session.one_record(text, "CLOCKS")
    parasitics = timing_session.one_record(text, "PARASITICS")[0]
    core_area, used, cells, macros = timing_session.one_record(text, "UTILIZATION")
    latencies = timing_session.records(text, "LATENCY")
    utilization = 100.0 * float(used) / float(core_area)

    rows = []
    for clock, corner, registers, minimum, maximum, mean in sorted(
            latencies, key=lambda fields: (fields[0], CORNERS.index(fields[1])
                                           if fields[1] in CORNERS else 9)):
        minimum, maximum, mean = float(minimum), float(maximum), float(mean)
        rows.append((clock, corner.upper(), registers, f"{minimum:.1f}", f"{maximum:.1f}",
                     f"{mean:.1f}", f"{maximum - minimum:.1f}"))
    headings = ("clock", "corner", "registers", "min (ps)", "max (ps)", "mean (ps)", "skew (ps)")
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(7)]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(heading.ljust(widths[column])
                            for column, heading in enumerate(headings)).rstrip(), rule]
    table += [" ".join(str(cell).ljust(widths[column]) for column, cell in enumerate(row)).rstrip()
              for row in rows]
    table.append(rule)

    if parasitics == "spef":
        source = "from " + ", ".join(f"{Path(spef).name} at {corner.upper()}"
                                     for corner, spef in timing_session.records(text, "SPEF"))
    else:
        source = "estimated from placement"
    title = "Clocks and utilization"
    report = [
        ".. Generated by scripts/signoff/clock_report.py",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"Database {arguments.database}, func constraints, parasitics {source}, "
        f"{tree_cells} clock tree cells.",
        "",
        f"Utilization is {utilization:.1f}%: {int(cells):,} cells and taps and {macros} macros cover "
        f"{float(used):,.1f} of {float(core_area):,.1f} um2 of core, with fillers and decaps left out.",
        "",
    ]
    if rows:
        report += ["Insertion delay is taken at each register's clock pin, midway between early and "
                   "late arrival, and skew is the spread between the earliest and the latest "
                   "register.", ""] + table
    else:
        report.append("Insertion delay and skew are not measured: the clocks are ideal.")
    if parasitics != "spef":
        report += ["", "These figures are estimates: the database has no extracted parasitics."]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(report) + "\n")
    print("\n".join(report[2:]))
    print(f"{NAME}: written to {arguments.output}")

    if tree != "1" or not rows:
        raise CheckError("the database has no clock tree, so insertion delay and skew are not measured")
    measured = {(fields[0], fields[1]) for fields in latencies}
    absent = [f"{clock} at {corner.upper()}" for clock in ("clk", "hclk") for corner in CORNERS
              if (clock, corner) not in measured]
    if absent:
        raise CheckError(f"no register latency for {', '.join(absent)}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(2)
    print(f"PASS {NAME}")
