#!/usr/bin/env python3
# Scan shift test of a gate-level netlist (run_shift.py NETLIST.v|DESIGN.odb CHAINS.json)
import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = "/opt/orfs/flow/platforms/asap7"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Same behaviour as the project's view of ICGx1
CLOCK_GATE_MODEL = """module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def fail(message):
    print(f"run_shift: error: {message}")
    sys.exit(1)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


parser = argparse.ArgumentParser(prog="run_shift")
parser.add_argument("netlist")
parser.add_argument("chains_json")
parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/shift"))
parser.add_argument("--top")
parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
parser.add_argument("--resets", nargs="+", default=["rst_n", "hresetn"])
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--model", action="append", default=[], help="extra simulation model (macros)")
arguments = parser.parse_args()

work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
for path in (arguments.netlist, arguments.chains_json):
    if not os.path.exists(path):
        fail(f"{path} does not exist")

with open(arguments.chains_json) as handle:
    listed = json.load(handle)
records = sorted(listed["chains"], key=lambda record: record["index"])
top = arguments.top or listed["design"]

# Netlist from a database
netlist = os.path.abspath(arguments.netlist)
if netlist.endswith(".odb"):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {netlist}\nwrite_verilog {work}/netlist.v\n")
    if run(["openroad", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log")) != 0:
        fail(f"write_verilog failed, see {work}/write_netlist.log")
    netlist = os.path.join(work, "netlist.v")

# Ports and cell types of the top module
with open(netlist) as handle:
    text = handle.read()
match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
if match is None:
    fail(f"no module {top} in {netlist}")
body = match.group(1)
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;",
                                            body, re.M):
    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
    ports[name] = (direction, width)
cells = {}
for cell, connections in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", body, re.M):
    if cell not in KEYWORDS:
        cells[cell] = cells.get(cell, False) or connections.strip() not in ("", ")")

# Cell models: Liberty functions for the kit's cells, written views for clock gates and macros
kit_cells = {cell for cell in cells if re.search(r"_ASAP7_75t_(R|L|SL)$", cell)}
vts = sorted({cell.rsplit("_", 1)[1] for cell in kit_cells})
libraries = []
for vt in vts:
    found = [path for path in glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{VT_NAMES[vt]}_TT_nldm_*.lib*")
             if "FAKE" not in path]
    if not found:
        fail(f"no Liberty for {VT_NAMES[vt]}")
    libraries += sorted(found)
script = os.path.join(work, "cells.ys")
with open(script, "w") as handle:
    for library in libraries:
        handle.write(f"read_liberty -ignore_miss_func {library}\n")
    handle.write(f"write_verilog -noattr {work}/cells_all.v\n")
if run(["yosys", "-q", script], os.path.join(work, "cells.log")) != 0:
    fail(f"yosys could not read the Liberty, see {work}/cells.log")
modules = {}
with open(os.path.join(work, "cells_all.v")) as handle:
    for block in re.findall(r"^module .*?^endmodule\n", handle.read(), re.S | re.M):
        modules[re.match(r"module\s+([^\s(]+)", block).group(1)] = block

sources = []
models = []
for cell in sorted(cells):
    if re.match(r"ICGx", cell):
        project_view = os.path.join(ROOT, "sim", f"{cell}.sv")
        if os.path.exists(project_view):
            sources.append(project_view)
        else:
            models.append(CLOCK_GATE_MODEL.format(name=cell))
    elif cell in modules:
        models.append(modules[cell])
    elif cell in kit_cells and not cells[cell]:
        models.append(f"module {cell};\nendmodule\n")
    elif cell in kit_cells:
        fail(f"no model for {cell}")
    else:
        view = [path for path in (os.path.join(ROOT, "sim", f"{cell}.sv"), os.path.join(ROOT, "sim", f"{cell}.v"))
                if os.path.exists(path)]
        view += [path for path in arguments.model if re.search(r"\bmodule\s+" + cell + r"\b", open(path).read())]
        if not view:
            fail(f"no model for {cell} (give one with --model)")
        sources.append(view[0])
with open(os.path.join(work, "cells.v"), "w") as handle:
    handle.write("// Cell models written by run_shift.py from the kit's Liberty\n")
    handle.write("".join(models))

# Test bench configuration
chains = len(records)
cycles = 2 * max(record["length"] for record in records) + 32
with open(os.path.join(work, "chains.svh"), "w") as handle:
    handle.write("// Written by run_shift.py from the chain list\n")
    handle.write(f"localparam int CHAINS = {chains};\n")
    handle.write(f"localparam int CYCLES = {cycles};\n")
    for function, key in (("chain_length", "length"), ("chain_inverted", "inverted")):
        handle.write(f"\nfunction automatic int {function}(int chain);\n  case (chain)\n")
        handle.write("".join(f"    {r['index']}: return {r[key]};\n" for r in records))
        handle.write("    default: return 0;\n  endcase\nendfunction\n")


def hook(port, signal, width):
    if port in ports:
        if ports[port][1] != width:
            fail(f"port {port} is {ports[port][1]} bits wide, expected {width}")
        return [f".{port}({signal})"]
    split = [f"\\{port}[{k}]" for k in range(width)]
    if width > 1 and all(name in ports for name in split):
        return [f".{name} ({signal}[{k}])" for k, name in enumerate(split)]
    fail(f"no port {port} on {top}")


connections = []
for clock in arguments.clocks:
    connections += hook(clock, "tester_clock", 1)
for reset in arguments.resets:
    connections += hook(reset, "1'b1", 1)
connections += hook(arguments.scan_enable, "1'b1", 1)
connections += hook(arguments.scan_in, "scan_in", chains)
connections += hook(arguments.scan_out, "scan_out", chains)
used = set(arguments.clocks + arguments.resets + [arguments.scan_enable, arguments.scan_in, arguments.scan_out])
for name, (direction, width) in sorted(ports.items()):
    bus = re.sub(r"^\\(\w+)\[\d+\]$", r"\1", name)
    if direction == "input" and name not in used and bus not in used:
        connections.append(f".{name}{' ' if name.startswith(chr(92)) else ''}({width}'b0)")
with open(os.path.join(work, "dut.svh"), "w") as handle:
    handle.write("// Written by run_shift.py from the netlist's ports\n")
    handle.write(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

# Compile and run
bench = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
files = [bench, os.path.join(work, "cells.v")] + sources + [netlist]
log = os.path.join(work, f"{arguments.simulator}.log")
if arguments.simulator == "verilator":
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", f"-I{work}", "-Mdir", objects] + files
    if run(command, os.path.join(work, "compile.log")) != 0:
        fail(f"verilator failed, see {work}/compile.log")
    status = run([os.path.join(objects, "Vscan_shift_tb")], log)
else:
    image = os.path.join(work, "shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-I{work}", "-o", image] + files
    if run(command, os.path.join(work, "compile.log")) != 0:
        fail(f"iverilog failed, see {work}/compile.log")
    status = run(["vvp", "-n", image], log)

with open(log) as handle:
    output = handle.read()
for line in output.splitlines():
    if line.startswith(("chain", "SCAN SHIFT")):
        print(line)
if status != 0 or "SCAN SHIFT PASS" not in output:
    print(f"run_shift: FAIL (exit {status}), see {log}")
    sys.exit(1)
print(f"run_shift: PASS, {chains} chains, {cycles} shift cycles, {len(cells)} cell types, {arguments.simulator}")
