#!/usr/bin/env python3
"""Threshold-voltage shares of the standard cells of kiska_irc"""

import argparse
import collections
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import CheckError, read  # noqa: E402

NAME = "slvt_share"
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}

# Run inside openroad -python: one JSON line of {master: [count, is_block]}
DUMP = """
import json, sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit("no block in " + sys.argv[1])
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    entry = masters.setdefault(master.getName(), [0, bool(master.isBlock())])
    entry[0] += 1
print("MASTERS " + json.dumps(masters))
"""


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells (names ending _SL) among the standard cells of one or "
                    "more databases (.odb) or Verilog netlists, with the RVT and LVT shares. "
                    "Macros and physical-only cells (taps, fillers, decaps) are not counted. "
                    "Fails if any input is above the limit.")
    parser.add_argument("inputs", nargs="+", type=Path, help=".odb or Verilog netlist, in stage order")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    return parser.parse_args()


def odb_masters(path, build):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    script = build / "slvt_share_dump.py"
    script.write_text(DUMP)
    done = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script), str(path)],
                          capture_output=True, text=True, timeout=1800)
    lines = [line for line in done.stdout.splitlines() if line.startswith("MASTERS ")]
    if done.returncode != 0 or len(lines) != 1:
        message = (done.stderr or done.stdout).strip().splitlines()
        raise CheckError(f"openroad could not read {path}: {message[-1] if message else 'no output'}")
    masters = json.loads(lines[0][len("MASTERS "):])
    return {name: count for name, (count, _) in masters.items()}, \
        {name for name, (_, block) in masters.items() if block}


def verilog_masters(path):
    defined = set()
    counts = collections.Counter()
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path, errors="replace") as netlist:
        for line in netlist:
            if line.startswith("module"):
                defined.add(line.split()[1].split("(")[0])
                continue
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    for name in defined:
        counts.pop(name, None)
    if not counts:
        raise CheckError(f"no cell instances found in {path}")
    return dict(counts), set()


def tally(masters, blocks, macros, path):
    counts = collections.Counter()
    for name, count in masters.items():
        match = CELL.match(name)
        if name in blocks or name in macros:
            counts["macro"] += count
        elif match and PHYSICAL_ONLY.match(name):
            counts["physical"] += count
        elif match:
            counts[FLAVOURS[match.group(1)]] += count
        else:
            raise CheckError(f"{path}: {name} is neither a kit cell nor a macro")
    return counts


def main():
    arguments = parse_arguments()
    macros = set(read(["MACROS"])["MACROS"].split())
    build = Path(__file__).resolve().parents[2] / "build" / "scripts"
    build.mkdir(parents=True, exist_ok=True)

    rows = []
    for path in arguments.inputs:
        if not path.is_file():
            raise CheckError(f"{path} not found")
        if path.suffix == ".odb":
            masters, blocks = odb_masters(path, build)
        else:
            masters, blocks = verilog_masters(path)
        counts = tally(masters, blocks, macros, path)
        cells = sum(counts[flavour] for flavour in FLAVOURS.values())
        if cells == 0:
            raise CheckError(f"{path}: no standard cells")
        rows.append((path, counts, cells))

    header = f"{'input':40} {'cells':>8} {'RVT':>14} {'LVT':>14} {'SLVT':>14} {'macros':>6} {'physical':>8}"
    print(header)
    worst = None
    for path, counts, cells in rows:
        shares = {flavour: 100.0 * counts[flavour] / cells for flavour in FLAVOURS.values()}
        columns = " ".join(f"{counts[flavour]:>7} {shares[flavour]:5.1f}%"
                           for flavour in ("RVT", "LVT", "SLVT"))
        print(f"{str(path):40} {cells:>8} {columns} {counts['macro']:>6} {counts['physical']:>8}")
        if counts["SRAM"]:
            print(f"{'':40} {counts['SRAM']} cells of the SRAM flavour counted among the cells")
        if worst is None or shares["SLVT"] > worst[1]:
            worst = (path, shares["SLVT"])
    if worst[1] > arguments.limit:
        raise CheckError(f"{worst[0]} has {worst[1]:.1f}% SLVT cells, above {arguments.limit:g}%")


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
