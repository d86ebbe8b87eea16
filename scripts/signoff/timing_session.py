"""An OpenROAD timing session on a kiska_irc database, for the sign-off reports"""

import re
import shutil
import subprocess
from pathlib import Path

from flow_settings import CheckError, read, require_files

CORNER_LIBS = {
    "ss": "$(SLOW_LIBS)",
    "tt": "$(foreach vt,LVT RVT SLVT,$(call cell_libs,$(vt),TT))",
    "ff": "$(FAST_LIBS)",
}
CORNER_WORDS = {"ss": ("ss", "slow"), "tt": ("tt", "typ", "typical"), "ff": ("ff", "fast")}
SETTINGS = ["MACRO_LIBS", "RC_TCL", "PDN_M8_RESISTANCE", "PDN_M9_RESISTANCE",
            "PLACE_CLOCK_WIRE_LAYER", "FUNC_SDC", "LANES"]


def settings(corners):
    extra = {f"LIBS_{corner.upper()}": CORNER_LIBS[corner] for corner in corners}
    values = read(SETTINGS, extra)
    for corner in corners:
        require_files(values[f"LIBS_{corner.upper()}"].split())
    require_files(values["MACRO_LIBS"].split() + [values["RC_TCL"], values["FUNC_SDC"]])
    return values


def find_spef(database, corner, given):
    """The corner's SPEF: as given, else final_<corner>.spef beside the database"""
    if given:
        require_files([given])
        return Path(given)
    for word in CORNER_WORDS[corner]:
        candidate = Path(database).parent / f"final_{word}.spef"
        if candidate.is_file():
            return candidate
    return None


def preamble(database, corners, values, spefs, clock_tree):
    """Tcl that reads the database, each corner's libraries, the func SDC and the parasitics"""
    lines = [f"read_db {{{database}}}"]
    lines.append(f"define_corners {' '.join(corners)}")
    for corner in corners:
        for lib in values[f"LIBS_{corner.upper()}"].split() + values["MACRO_LIBS"].split():
            lines.append(f"read_liberty -corner {corner} {{{lib}}}")
    lines += [
        "set block [ord::get_db_block]",
        "set tree_cells 0",
        "foreach inst [$block getInsts] {",
        "  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {",
        "    incr tree_cells",
        "  }",
        "}",
    ]
    if clock_tree == "auto":
        lines.append("set ::clock_tree_built [expr {$tree_cells > 0}]")
    else:
        lines.append(f"set ::clock_tree_built {1 if clock_tree == 'built' else 0}")
    lines += [
        'puts "CLOCKS\\t$::clock_tree_built\\t$tree_cells"',
        f"read_sdc {{{values['FUNC_SDC']}}}",
    ]
    present = [spefs[corner] for corner in corners if spefs.get(corner)]
    if present:
        # The kit has one set of extraction rules, so a corner without its
        # own SPEF takes another corner's extraction.
        for corner in corners:
            spef = spefs.get(corner) or present[0]
            lines.append(f"read_spef -corner {corner} {{{spef}}}")
            lines.append(f'puts "SPEF\\t{corner}\\t{spef}"')
        lines.append('puts "PARASITICS\\tspef"')
    else:
        lines += [
            f"source {{{values['RC_TCL']}}}",
            f"set_layer_rc -layer M8 -resistance {values['PDN_M8_RESISTANCE']} -capacitance 1e-10",
            f"set_layer_rc -layer M9 -resistance {values['PDN_M9_RESISTANCE']} -capacitance 1e-10",
            f"set_wire_rc -clock -layer {values['PLACE_CLOCK_WIRE_LAYER']}",
            "estimate_parasitics -placement",
            'puts "PARASITICS\\testimate"',
        ]
    return "\n".join(lines) + "\n"


def run(script_text, build, name, threads, timeout=3600):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    script = build / f"{name}.tcl"
    log = build / f"{name}.log"
    script.write_text(script_text)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True,
                                  timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out after {timeout} s (log {log})")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error:|ERROR)", line)]
    if done.returncode != 0 or errors:
        raise CheckError(f"openroad failed ({errors[0] if errors else 'code ' + str(done.returncode)}), "
                         f"log {log}")
    return text


def records(text, key):
    """Fields of every output line that starts with the key"""
    found = []
    for line in text.splitlines():
        if line.startswith(key + "\t"):
            found.append(line[len(key) + 1:].split("\t"))
    return found


def one_record(text, key):
    found = records(text, key)
    if len(found) != 1:
        raise CheckError(f"expected one {key} line from openroad, found {len(found)}")
    return found[0]
