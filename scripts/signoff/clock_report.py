#!/usr/bin/env python3
"""Utilization, clock insertion delay and skew, and the SRAM clocks, of kiska_irc at SS, TT and FF"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import ROOT, CheckError  # noqa: E402
import timing_session  # noqa: E402

NAME = "clock_report"
CORNERS = ["ss", "tt", "ff"]

# Sign-off limit on the SRAM clock pins' slew, at TT
SRAM_SLEW_CORNER = "tt"

# Release 1.0's clk register mean at sign-off, in ps
REFERENCE_MEAN = {"ss": 366.8, "ff": 230.0}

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
    dict for {pin corners} $pins {
      set label [sta::get_full_name $pin]
      dict for {corner time} $corners {
        puts "SINK\t$name\t$corner\t$label\t[expr {$time * 1e12}]"
      }
    }
  }

  # SRAM clock pins
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set label [string map {\\ {}} [$inst getName]]
    set vertex [lindex [sta::Pin_vertices [get_pins [$inst getName]/clk]] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found [expr {$edge eq "" ? {} : [::clock_arrival::at_vertex $vertex $edge]}]
    if {![dict size $found]} {
      puts "MACRO_UNMEASURED\t$label/clk"
    }
    dict for {clock corners} $found {
      dict for {corner time} $corners {
        puts "MACRO\t$clock\t$corner\t$label/clk\t[expr {$time * 1e12}]"
      }
    }

    # Worst slew of either edge at each corner, in ps
    foreach corner [sta::scenes] {
      set worst {}
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $corner] max 0 3]
        if {$worst eq {} || $slew > $worst} {
          set worst $slew
        }
      }
      puts "MACRO_SLEW\t$corner\t$label/clk\t$worst"
    }

    # Registers whose outputs reach the SRAM's inputs
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isSequential]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [sta::Pin_vertices $pin] 0] rise] {
        dict for {corner time} $corners {
          puts "LAUNCH\t$clock\t$corner\t$label/clk\t[expr {$time * 1e12}]"
        }
      }
    }
  }

  # Sinks behind the register file's clock gates, through the buffers below each gate
  foreach inst [$block getInsts] {
    set label [string map {\\ {}} [$inst getName]]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![string match u_solver/u_register_file/* $label]} continue
    set sinks 0
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
          puts "GATED\t$label\t[string map {\\ {}} [$load getName]]"
          incr sinks
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    puts "GATE\t$label\t$sinks"
  }
} else {
  puts "MISSING\tthe func SDC did not load the clock arrival measurement"
}
"""


# Sink groups by instance name, where the first match wins
GROUPS = [
    ("register file, ungated", r"u_solver/u_register_file/"),
    ("solver lane {}", r"u_solver/g_lane\[{}\]\."),
    ("solver shrink", r"u_solver/u_shrink/"),
    ("solver reciprocal", r"u_solver/u_reciprocal/"),
    ("solver control", r"u_solver/"),
    ("ingress", r"u_ingress/"),
    ("outer product", r"u_outer_product/"),
    ("store", r"u_store/"),
    ("egress", r"u_egress/"),
    ("scheduler", r"u_scheduler/"),
    ("AHB registers", r"u_ahb_regs/"),
    ("scan lockup latches", r"scan_lockup_"),
    ("top level", r"[^/]+$"),
]
GATED = "register file, gated"
SRAM = "SRAM clock pins"

# Every register file flop sits behind a clock gate today. The ungated group
# is kept to show any that do not, and may be empty.
OPTIONAL = {"register file, ungated"}


def group_patterns(lanes):
    patterns = []
    for name, pattern in GROUPS:
        if "{}" in name:
            patterns += [(name.format(lane), re.compile(pattern.format(lane))) for lane in range(lanes)]
        else:
            patterns.append((name, re.compile(pattern)))
    return patterns


def group_latencies(text, lanes):
    """{(clock, group, corner): [ps]} and the problems that make the report fail"""
    problems = []
    patterns = group_patterns(lanes)
    names = [GATED, SRAM] + [name for name, _ in patterns]
    gates = timing_session.records(text, "GATE")
    gated = {sink for _, sink in timing_session.records(text, "GATED")}
    if not gates:
        problems.append("no clock gate found in u_solver/u_register_file")
    problems += [f"clock gate {gate} reaches no register" for gate, sinks in gates if int(sinks) == 0]
    problems += [f"{pin} has no clock arrival" for pin, in timing_session.records(text, "MACRO_UNMEASURED")]

    found = {}
    unassigned = set()
    for clock, corner, pin, time in timing_session.records(text, "SINK"):
        inst = pin.rpartition("/")[0]
        if inst in gated:
            group = GATED
        else:
            group = next((name for name, pattern in patterns if pattern.match(inst)), None)
        if group is None:
            unassigned.add(inst)
            continue
        found.setdefault((clock, group, corner), []).append(float(time))
    for clock, corner, pin, time in timing_session.records(text, "MACRO"):
        found.setdefault((clock, SRAM, corner), []).append(float(time))
    if unassigned:
        problems.append(f"{len(unassigned)} registers in no group, e.g. {sorted(unassigned)[0]}")

    measured = {sink.rpartition("/")[0] for _, _, sink, _ in timing_session.records(text, "SINK")}
    missed = sorted(gated - measured)
    if missed:
        problems.append(f"{len(missed)} registers behind the clock gates are not measured, e.g. {missed[0]}")
    for name in names:
        clocks = {clock for clock, group, _ in found if group == name}
        if not clocks and name not in OPTIONAL:
            problems.append(f"group '{name}' is empty or not measured")
        for clock in sorted(clocks):
            counts = {corner: len(found.get((clock, name, corner), [])) for corner in CORNERS}
            if min(counts.values()) == 0 or len(set(counts.values())) != 1:
                problems.append(f"group '{name}' of {clock} is not measured at every corner ({counts})")
    for clock, corner, registers, *_ in timing_session.records(text, "LATENCY"):
        grouped = sum(len(values) for (key_clock, group, key_corner), values in found.items()
                      if key_clock == clock and key_corner == corner and group != SRAM)
        if grouped != int(registers) and not unassigned:
            problems.append(f"{clock} at {corner.upper()}: {grouped} grouped sinks for {registers} registers")
    return found, names, problems


def sram_clocks(text, macros, slew_limit):
    """Rows of slew and lead per SRAM clock pin, and the problems that make the report fail

    The lead E is the clk register mean less the SRAM's arrival, and the same
    against the mean of the registers that launch into the SRAM."""
    problems = []
    means = {corner: float(mean) for clock, corner, _, _, _, mean in timing_session.records(text, "LATENCY")
             if clock == "clk"}
    arrivals = {(pin, corner): float(time) for clock, corner, pin, time in timing_session.records(text, "MACRO")
                if clock == "clk"}
    slews = {(pin, corner): float(slew) for corner, pin, slew in timing_session.records(text, "MACRO_SLEW")}
    launches = {}
    for clock, corner, pin, time in timing_session.records(text, "LAUNCH"):
        if clock == "clk":
            launches.setdefault((pin, corner), []).append(float(time))
    pins = sorted({pin for pin, _ in arrivals} | {pin for pin, _ in slews})
    if len(pins) != macros:
        problems.append(f"{len(pins)} SRAM clock pins measured for {macros} macros")
    rows = []
    for pin in pins:
        slew = slews.get((pin, SRAM_SLEW_CORNER))
        if slew is None:
            problems.append(f"{pin} has no slew at {SRAM_SLEW_CORNER.upper()}")
        elif slew > slew_limit:
            problems.append(f"{pin} slew {slew:.1f} ps at {SRAM_SLEW_CORNER.upper()} is over {slew_limit:g} ps")
        leads = []
        for corner in CORNERS:
            arrival = arrivals.get((pin, corner))
            launch = launches.get((pin, corner))
            if arrival is None or corner not in means or not launch:
                problems.append(f"{pin} has no lead at {corner.upper()}")
                leads.append("-")
                continue
            leads.append(f"{means[corner] - arrival:.1f} / {sum(launch) / len(launch) - arrival:.1f}")
        rows.append((pin, "-" if slew is None else f"{slew:.1f}", *leads))
    return rows, problems


def mean_moves(text, limit):
    """Lines comparing the clk register mean with release 1.0's, flagged past the limit"""
    lines = []
    means = {corner: float(mean) for clock, corner, _, _, _, mean in timing_session.records(text, "LATENCY")
             if clock == "clk"}
    for corner, reference in REFERENCE_MEAN.items():
        if corner not in means:
            raise CheckError(f"no clk register mean at {corner.upper()}")
        move = means[corner] - reference
        flag = f", FLAG: more than {limit:g} ps" if abs(move) > limit else ""
        lines.append(f"The clk register mean at {corner.upper()} is {means[corner]:.1f} ps, "
                     f"{move:+.1f} ps from release 1.0's {reference:.1f} ps{flag}.")
    return lines


def rst_table(headings, rows):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(heading.ljust(widths[column])
                            for column, heading in enumerate(headings)).rstrip(), rule]
    table += [" ".join(str(cell).ljust(widths[column]) for column, cell in enumerate(row)).rstrip()
              for row in rows]
    table.append(rule)
    return table


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Utilization (cells, taps and macros over the core area) and, per clock and "
                    "corner (SS, TT, FF), the minimum, maximum and mean insertion delay at the "
                    "register clock pins and the skew between them, then the same per group of sinks "
                    "(the register file's gated entries, the SRAM clock pins, each unit's registers), "
                    "from a post-CTS or routed database. Gives each SRAM clock pin's slew at TT and its "
                    "lead on the registers at each corner, and the clk register mean against release "
                    "1.0's. Fails when a group is empty or not measured, or an SRAM clock pin's slew is "
                    "over its limit or not measured. Uses final_<corner>.spef beside the database (final_slow.spef for "
                    "SS, final_fast.spef for FF, and one of them for TT, since the kit has one set "
                    "of extraction rules), else estimated parasitics. Fails without a clock tree.")
    parser.add_argument("database", type=Path, nargs="?", default=ROOT / "build" / "flow" / "final.odb",
                        help="post-CTS or routed database (default build/flow/final.odb)")
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}", type=Path, help=f"{corner.upper()} parasitics")
    parser.add_argument("--sram-slew-limit", type=float, default=60.0,
                        help="limit on the SRAM clock pins' slew at TT, ps (default 60)")
    parser.add_argument("--mean-move-limit", type=float, default=5.0,
                        help="move of the clk register mean from release 1.0 that is flagged, ps (default 5)")
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "scripts" / "clock_report.rst")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if not arguments.database.is_file():
        raise CheckError(f"{arguments.database} not found")
    build = arguments.output.parent / "clock"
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
    table = rst_table(headings, rows)

    groups, group_names, group_problems = group_latencies(text, int(values["LANES"]))
    group_rows = []
    for clock in sorted({key[0] for key in groups}):
        for name in group_names:
            for corner in CORNERS:
                times = groups.get((clock, name, corner))
                if not times:
                    continue
                group_rows.append((clock, name, corner.upper(), len(times), f"{min(times):.1f}",
                                   f"{sum(times) / len(times):.1f}", f"{max(times):.1f}",
                                   f"{max(times) - min(times):.1f}"))
    group_table = rst_table(("clock", "group", "corner", "sinks", "min (ps)", "mean (ps)",
                             "max (ps)", "skew (ps)"), group_rows) if group_rows else []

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
    if group_table:
        gate_count = len(timing_session.records(text, "GATE"))
        report += ["", "By group of sinks, the register file's gated entries are the registers below "
                   f"its {gate_count} clock gates, the SRAM clock pins are taken on their active edge, "
                   "and the other registers are grouped by instance name.", ""] + group_table
    sram_rows, sram_problems = sram_clocks(text, int(macros), arguments.sram_slew_limit)
    if sram_rows:
        report += ["", f"Each SRAM clock pin's slew is the worst edge at TT, against a limit of "
                   f"{arguments.sram_slew_limit:g} ps. Its lead is the clk register mean less the pin's "
                   "arrival, then the same against the mean of the registers that launch into the SRAM, "
                   "so a positive lead clocks the SRAM early.", ""]
        report += rst_table(("SRAM clock pin", "slew TT (ps)", "lead SS (ps)", "lead TT (ps)", "lead FF (ps)"),
                            sram_rows)
    if rows:
        report += [""] + mean_moves(text, arguments.mean_move_limit)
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
    if group_problems or sram_problems:
        raise CheckError("; ".join(group_problems + sram_problems))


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
