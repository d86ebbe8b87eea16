#!/usr/bin/env python3
"""Area and read slack of the solver's register file at SS"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import ROOT, CheckError  # noqa: E402
import timing_session  # noqa: E402

NAME = "register_file_report"
SOLVER = ROOT / "rtl" / "kiska_solver.sv"


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Cell area of u_solver.u_register_file (clock gates included) and the worst "
                    "setup slack at SS of each read port, from the port's address register "
                    "through the read mux to its consumer's register. Uses final_<corner>.spef "
                    "beside the database when it exists, else parasitics estimated from "
                    "placement. Fails if a port has no path or negative slack.")
    parser.add_argument("database", type=Path, nargs="?", default=ROOT / "build" / "flow" / "final.odb",
                        help="routed database (default build/flow/final.odb)")
    parser.add_argument("--spef", type=Path,
                        help="SS parasitics (default final_slow.spef or final_ss.spef beside the database)")
    parser.add_argument("--clock-tree", choices=["auto", "built", "ideal"], default="auto",
                        help="propagated clocks when the database has a tree (auto), or as given")
    parser.add_argument("--lanes", type=int, help="LANES (default from flow/settings.mk)")
    parser.add_argument("--output", type=Path,
                        default=ROOT / "build" / "scripts" / "register_file_report.rst")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def operation_fields():
    """{field: (lowest bit, width)} of the solver's operation_t, and its width"""
    text = SOLVER.read_text()
    match = re.search(r"typedef struct packed \{(.*?)\}\s*operation_t;", text, re.DOTALL)
    if not match:
        raise CheckError(f"operation_t not found in {SOLVER}")
    fields = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        declaration = re.match(r"logic\s*(?:\[(\d+):0\])?\s*(\w+);$", line)
        if not declaration:
            raise CheckError(f"cannot read operation_t field {line!r}")
        fields.append((declaration.group(2), int(declaration.group(1) or 0) + 1))
    offsets = {}
    bit = 0
    for name, width in reversed(fields):
        offsets[name] = (bit, width)
        bit += width
    return offsets, bit


def ports(lanes, offsets, width):
    """(port, use, address bits of operation or a register name, consumer cells)"""
    found = []
    for lane in range(lanes):
        lane_cells = f"u_solver/g_lane*{lane}*u_lane"
        for operand, field in (("a", "a_address"), ("b", "b_address")):
            low, size = offsets[field]
            bits = [lane * width + low + index for index in range(size)]
            found.append((str(2 * lane + (operand == "b")), f"lane {lane} operand {operand}", bits,
                          f"{lane_cells}/operand_{operand}*_reg", f"operation.{field}"))
    found.append((str(2 * lanes), "reciprocal unit (pivot)", "u_solver/pivot_address*_reg",
                  "u_solver/u_reciprocal/*_reg", "pivot_address"))
    found.append((str(2 * lanes + 1), "drain", "u_solver/drain_entry*_reg",
                  "u_solver/beat_data*_reg", "drain_entry"))
    low, size = offsets["reciprocal"]
    for lane in range(lanes):
        bits = [lane * width + low + index for index in range(size)]
        found.append((f"r{lane}", f"lane {lane} reciprocal", bits,
                      f"u_solver/g_lane*{lane}*u_lane/operand_b*_reg", "operation.reciprocal"))
    return found


def script(preamble, port_list):
    lines = [preamble]
    lines.append(r"""
# Register file area, clock gates included
set area 0.0
set count 0
set gate_area 0.0
set gates 0
set dbu [[ord::get_db] getDbuPerMicron]
foreach inst [$block getInsts] {
  if {![string match u_solver/u_register_file/* [$inst getName]]} continue
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $size}]
  incr count
  if {[string match ICG* [$master getName]]} {
    set gate_area [expr {$gate_area + $size}]
    incr gates
  }
}
puts "AREA\t$area\t$count\t$gate_area\t$gates"

# Operation register bits by index
set operation_bits [dict create]
foreach cell [get_cells -quiet u_solver/operation*_reg] {
  if {[regexp {operation\\?\[([0-9]+)\\?\]_reg$} [get_full_name $cell] -> index]} {
    dict set operation_bits $index $cell
  }
}
set mux [get_cells -quiet u_solver/u_register_file/*]
if {[llength $mux] == 0} {
  puts "MISSING\tregister file cells u_solver/u_register_file/*"
}

proc worst_read {port use from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "PORT\t$port\t$use\tnone\t[llength $from]\t[llength $to]"
    return
  }
  set paths [find_timing_paths -from $from -through $::mux -to $to -path_delay max \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "PORT\t$port\t$use\tnone\t[llength $from]\t[llength $to]"
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set arrival [sta::time_sta_ui [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival]}]]
  puts "PORT\t$port\t$use\t[get_property $path slack]\t[llength $from]\t[llength $to]\t$start\t$end\t$arrival"
}
""")
    for port, use, source, consumer, _ in port_list:
        if isinstance(source, list):
            indices = " ".join(str(bit) for bit in source)
            lines.append(f"set from {{}}\nforeach index {{{indices}}} {{\n"
                         "  if {[dict exists $operation_bits $index]} {\n"
                         "    lappend from [dict get $operation_bits $index]\n  }\n}")
        else:
            lines.append(f"set from [get_cells -quiet {{{source}}}]")
        lines.append(f"set to [get_cells -quiet {{{consumer}}}]")
        lines.append(f"worst_read {port} {{{use}}} $from $to")
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    if not arguments.database.is_file():
        raise CheckError(f"{arguments.database} not found")
    build = ROOT / "build" / "scripts" / "register_file"
    build.mkdir(parents=True, exist_ok=True)
    values = timing_session.settings(["ss"])
    lanes = arguments.lanes or int(values["LANES"])
    offsets, width = operation_fields()
    for field in ("a_address", "b_address", "reciprocal"):
        if field not in offsets:
            raise CheckError(f"operation_t has no field {field}")

    spef = timing_session.find_spef(arguments.database, "ss", arguments.spef)
    port_list = ports(lanes, offsets, width)
    text = timing_session.run(
        script(timing_session.preamble(arguments.database.resolve(), ["ss"], values, {"ss": spef},
                                       arguments.clock_tree), port_list),
        build, "register_file_report", arguments.threads)

    missing = timing_session.records(text, "MISSING")
    if missing:
        raise CheckError(f"not in the database: {missing[0][0]}")
    tree, tree_cells = timing_session.one_record(text, "CLOCKS")
    parasitics = timing_session.one_record(text, "PARASITICS")[0]
    area, count, gate_area, gates = timing_session.one_record(text, "AREA")
    results = {fields[0]: fields for fields in timing_session.records(text, "PORT")}

    clocks = "propagated" if tree == "1" else "ideal (no clock tree)"
    source = f"SPEF {spef}" if parasitics == "spef" else "estimated from placement"
    rows = []
    problems = []
    for port, use, _, consumer, register in port_list:
        fields = results.get(port)
        if fields is None or fields[2] == "none":
            problems.append(f"port {port} ({use}) has no path"
                            + (f" ({fields[3]} start, {fields[4]} end cells)" if fields else ""))
            rows.append((port, use, register, "no path", "", ""))
            continue
        slack = float(fields[2])
        arrival = float(fields[7])
        start = re.sub(r"/\w+$", "", fields[5])
        end = re.sub(r"/\w+$", "", fields[6])
        rows.append((port, use, register, f"{slack:.1f}", f"{arrival:.1f}", f"{start} to {end}"))
        if slack < 0:
            problems.append(f"port {port} ({use}) misses by {-slack:.1f} ps")

    headings = ("port", "use", "address register", "slack (ps)", "from Q (ps)", "worst path")
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(6)]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(heading.ljust(widths[column])
                            for column, heading in enumerate(headings)).rstrip(), rule]
    table += [" ".join(str(cell).ljust(widths[column]) for column, cell in enumerate(row)).rstrip()
              for row in rows]
    table.append(rule)

    title = "Register file at SS"
    report = [
        ".. Generated by scripts/signoff/register_file_report.py",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"Database {arguments.database}, func constraints, SS libraries, clocks {clocks}, "
        f"parasitics {source}.",
        "",
        f"The register file (``u_solver.u_register_file``) holds {int(count):,} cells of "
        f"{float(area):,.1f} um2, of which {gates} clock gates of {float(gate_area):,.1f} um2.",
        "",
    ] + table
    if parasitics != "spef" or tree != "1":
        report += ["", "These figures are estimates: the database has no routed parasitics or no "
                   "clock tree."]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(report) + "\n")
    print("\n".join(report[2:]))
    print(f"{NAME}: written to {arguments.output}")
    if problems:
        raise CheckError("; ".join(problems))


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
