#!/usr/bin/env python3
"""Four-state reset check of kiska_irc in Icarus Verilog"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import ROOT, CheckError, read, require_files  # noqa: E402

NAME = "xcheck"
TESTBENCH = ROOT / "tests" / "xcheck" / "kiska_irc_xcheck_tb.sv"
TOP = "kiska_irc_xcheck_tb"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Simulate kiska_irc in Icarus with four-state values: both resets held for "
                    "16 hclk cycles, idle traffic, an ID read, one group of both symbols and "
                    "each reset again. Fails if a control output is X or Z after release, or "
                    "inv_tdata or inv_tuser while inv_tvalid is high.")
    parser.add_argument("--view", choices=["rtl", "elaborated", "netlist"], default="rtl",
                        help="rtl: Icarus reads the RTL and the sim/ views; elaborated: Yosys "
                             "read_slang elaborates the same files and Icarus simulates its "
                             "output; netlist: a gate netlist with the kit's cell models")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="RTL folder (default rtl/)")
    parser.add_argument("--netlist", type=Path, help="gate netlist, for --view netlist")
    parser.add_argument("--lanes", type=int, help="LANES (default from flow/settings.mk)")
    parser.add_argument("--build", type=Path, help="work folder (default build/scripts/xcheck/VIEW)")
    parser.add_argument("--controls-only", action="store_true",
                        help="leave out the inv_tdata and inv_tuser check, for gate netlists whose "
                             "unknown start values reconverge in the datapath")
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    return parser.parse_args()


def run(command, log, timeout=None):
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True,
                                  timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    return done.returncode, Path(log).read_text(errors="replace")


def first_error(text):
    for line in text.splitlines():
        if re.search(r"\berror\b|assert|Aborted", line, re.IGNORECASE):
            return line.strip()
    lines = text.strip().splitlines()
    return lines[-1].strip() if lines else "no output"


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} not found")


# Cell models
def kit_modules(files):
    """{module: [(direction, port), ...]} in the order of each module's header"""
    modules = {}
    for path in files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text,
                                 re.MULTILINE | re.DOTALL):
            name, header, body = match.groups()
            order = [port.strip() for port in header.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.MULTILINE):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if any(port not in directions for port in order):
                raise CheckError(f"cannot read the ports of {name} in {path}")
            modules.setdefault(name, [(directions[port], port) for port in order])
    return modules


def netlist_cells(path):
    """Module types instantiated in a netlist, less the modules it defines"""
    defined = set()
    used = set()
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path, errors="replace") as netlist:
        for line in netlist:
            if line.startswith("module"):
                defined.add(line.split()[1].split("(")[0])
                continue
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS:
                used.add(match.group(1))
    return used - defined


def cell_views(netlist, build, settings):
    """The kit's models where they lie, plus generated views for the other threshold voltages"""
    model_dir = Path(settings["PLATFORM_DIR"]) / "verilog" / "stdcell"
    models = sorted(model_dir.glob("asap7sc7p5t_*.v"))
    if not models:
        raise CheckError(f"no cell models in {model_dir}")
    kit = kit_modules(models)
    macros = settings["MACROS"].split()
    macro_views = [ROOT / "sim" / f"{macro}.sv" for macro in macros]
    require_files(macro_views)

    views = []
    missing = []
    for cell in sorted(netlist_cells(netlist)):
        if cell in kit or cell in macros:
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if base != cell and base in kit:
            ports = kit[base]
            declarations = "\n".join(f"  {direction} {port};" for direction, port in ports)
            connections = ", ".join(f".{port}({port})" for _, port in ports)
            header = ", ".join(port for _, port in ports)
            views.append(f"module {cell} ({header});\n{declarations}\n"
                         f"  {base} model ({connections});\nendmodule\n")
        elif PHYSICAL_ONLY.match(cell):
            views.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    generated = build / "cell_views.v"
    generated.write_text("// Generated by scripts/signoff/xcheck.py: other threshold voltages as the "
                         "kit's RVT models\n\n" + "\n".join(views))
    return [str(path) for path in models] + [str(generated)] + [str(path) for path in macro_views]


def elaborate(rtl_files, sim_files, lanes, build):
    need_tool("yosys")
    output = build / "elaborated.v"
    script = build / "elaborate.ys"
    files = " ".join(str(path) for path in rtl_files + sim_files)
    script.write_text(
        f"read_slang --top kiska_irc -G LANES={lanes} --ignore-assertions {files}\n"
        "hierarchy -check -top kiska_irc\n"
        "proc\n"
        "opt_clean\n"
        "bwmuxmap\n"
        f"write_verilog -noattr {output}\n")
    code, text = run(["yosys", "-q", "-l", str(build / "elaborate.log"), "-s", str(script)],
                     build / "elaborate.out")
    if code != 0 or not output.is_file():
        raise CheckError(f"Yosys could not elaborate the RTL: {first_error(text)}")
    return [str(output)]


def main():
    arguments = parse_arguments()
    build = arguments.build or ROOT / "build" / "scripts" / "xcheck" / arguments.view
    build.mkdir(parents=True, exist_ok=True)
    need_tool("iverilog")
    need_tool("vvp")
    require_files([TESTBENCH])
    settings = read(["PLATFORM_DIR", "MACROS", "LANES"])
    lanes = arguments.lanes or int(settings["LANES"])

    rtl_files = sorted(arguments.rtl.glob("*.sv"))
    sim_files = sorted((ROOT / "sim").glob("*.sv"))
    defines = []
    parameters = [f"-P{TOP}.LANES={lanes}"]
    if arguments.view == "netlist":
        if arguments.netlist is None:
            raise CheckError("--view netlist needs --netlist FILE")
        require_files([arguments.netlist])
        sources = [str(arguments.netlist)] + cell_views(arguments.netlist, build, settings)
        defines = ["-DXCHECK_NETLIST"]
        described = f"netlist {arguments.netlist}, LANES = {lanes}"
    else:
        if not rtl_files:
            raise CheckError(f"no RTL in {arguments.rtl}")
        if not sim_files:
            raise CheckError("no simulation views in sim/")
        if arguments.view == "elaborated":
            sources = elaborate(rtl_files, sim_files, lanes, build)
            defines = ["-DXCHECK_NETLIST"]
        else:
            sources = [str(path) for path in rtl_files + sim_files]
        described = f"{arguments.view} view of {arguments.rtl}, LANES = {lanes}"
    if arguments.controls_only:
        described += ", control outputs only"
    print(f"{NAME}: {described}")

    # Compile
    binary = build / "xcheck.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(binary)] + defines + parameters
    code, text = run(command + sources + [str(TESTBENCH)], build / "compile.log")
    if code != 0 or not binary.is_file():
        raise CheckError(f"Icarus could not compile the {arguments.view} view: {first_error(text)}")

    # Simulate
    plusargs = ["+controls_only"] if arguments.controls_only else []
    code, text = run(["vvp", "-n", str(binary)] + plusargs, build / "simulation.log",
                     arguments.timeout)
    summary = [line for line in text.splitlines() if line.startswith("xcheck:")]
    for line in summary:
        print(line)
    verdicts = re.findall(r"^XCHECK (PASS|FAIL)$", text, re.MULTILINE)
    runtime = [line for line in text.splitlines()
               if re.match(r"(ERROR|FATAL|Error|Assertion|VVP error)", line)]
    if code != 0:
        raise CheckError(f"vvp stopped with code {code}: {first_error(text)}")
    if runtime:
        raise CheckError(f"simulation error: {runtime[0]}")
    if len(verdicts) != 1 or not summary:
        raise CheckError(f"no verdict in {build / 'simulation.log'}")
    if verdicts[0] != "PASS":
        failures = [line for line in text.splitlines() if " FAIL " in line]
        raise CheckError(failures[0] if failures else "the testbench reported failures")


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
