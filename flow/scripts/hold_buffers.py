# Hold buffers of a stage's database, by the pin where each chain ends
import argparse
import re
import sys
from collections import Counter

import odb

STAGES = ("cts", "grt", "route", "eco", "final")
# Classes in the order that they are matched
CLASSES = ("scan input", "sram input", "register d", "other")
ODB_MAGIC = b"EHTABDAN"

# repair_timing -hold names each buffer it adds hold<N>, after the path of the
# module it lands in (u_store/hold10656), at the clock-tree stage, at global
# routing and in the ECO rounds alike. The ECO's endpoint step names the
# buffer that it puts ahead of a hold endpoint eco_hold_<round>_<N>. The name
# is what marks a hold buffer, since a later repair may resize its cell. The
# ECO's other insert_buffer cells are named eco_clock_buffer_<round>_<N> and
# split clock leaves, so they are not counted.
HOLD_NAME = re.compile(r"(^|/)(hold\d+|eco_hold_\d+_\d+)$")

# The ASAP7 flops are DFF* and SDF*. Latches (DLL*, DHL*) and the AND4, AND5,
# OR4 and OR5 gates also have a pin named D, so the cell name decides.
FLOP = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"hold_buffers: FAIL: {message}")
    sys.exit(1)


def read_block(path):
    try:
        with open(path, "rb") as handle:
            magic = handle.read(len(ODB_MAGIC))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if magic != ODB_MAGIC:
        fail(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no block")
    return block


def only_term(inst, output):
    terms = [term for term in inst.getITerms()
             if (term.isOutputSignal() if output else term.isInputSignal())]
    if len(terms) != 1:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) is not a buffer")
    return terms[0]


# Repair's own buffers and inverters between a hold chain and its end are
# looked through, so that a chain ending at an inverter ahead of an SRAM's
# write data counts as an SRAM input
REPEATER = re.compile(r"^(BUF|INV|HB)")


def end_class(term, holds, seen=None):
    inst = term.getInst()
    master = inst.getMaster()
    pin = term.getMTerm().getName()
    if FLOP.match(master.getName()) and pin == "SI":
        return 0
    if master.isBlock():
        return 1
    if FLOP.match(master.getName()) and pin == "D":
        return 2
    if not REPEATER.match(master.getName()) or inst.getName() in holds:
        return 3
    seen = seen if seen is not None else set()
    if inst.getName() in seen:
        return 3
    seen.add(inst.getName())
    net = only_term(inst, output=True).getNet()
    if net is None:
        return 3
    classes = [end_class(load, holds, seen) for load in net.getITerms() if load.isInputSignal()]
    return min(classes, default=3)


def summary(label, stage, buffers, chains, counts, mixed):
    parts = [f"{name} {counts[index]}" for index, name in enumerate(CLASSES)]
    parts[0] += f" ({mixed} with other loads)"
    parts = ", ".join(parts)
    return f"hold buffers {label} {stage}: {buffers} in {chains} chains ({parts})"


parser = argparse.ArgumentParser(prog="hold_buffers")
parser.add_argument("odb")
parser.add_argument("--stage", required=True)
parser.add_argument("--previous", help="database of the stage before, for the buffers added here")
parser.add_argument("--output", help="summary file that the lines are appended to")
arguments = parser.parse_args()

if arguments.stage not in STAGES:
    fail(f"unknown stage {arguments.stage}, expected one of {' '.join(STAGES)}")

block = read_block(arguments.odb)
previous = None
if arguments.previous:
    previous = {inst.getName() for inst in read_block(arguments.previous).getInsts()}

# Buffers and their nets
holds = {}
for inst in block.getInsts():
    if not HOLD_NAME.search(inst.getName()):
        continue
    source = only_term(inst, output=False)
    sink = only_term(inst, output=True)
    if source.getNet() is None or sink.getNet() is None:
        fail(f"{inst.getName()} has an unconnected input or output")
    holds[inst.getName()] = (source.getNet(), sink.getNet())

# Hold buffers driven by another, and the pins each buffer drives
parent = {}
children = {name: [] for name in holds}
ends = {}
others = {}
for name, (_, net) in holds.items():
    pins = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        load = term.getInst().getName()
        if load in holds:
            parent[load] = name
            children[name].append(load)
        else:
            pins.append(term)
    ports = [port for port in net.getBTerms() if port.getIoType() in ("OUTPUT", "INOUT")]
    if not pins and not ports and not children[name]:
        fail(f"{name} drives {net.getName()}, which has no loads")
    classes = [end_class(term, holds) for term in pins] + [3] * len(ports)
    ends[name] = min(classes, default=None)
    others[name] = any(kind != 0 for kind in classes)

# Chains from each buffer whose driver is not a hold buffer. A chain
# branches where one of its buffers drives two others, and then takes the
# first class that any of its ends matches. A scan-input chain that also
# reaches other pins is counted apart as well, since its buffers may serve
# those pins too.
chain_of = {}
chains = []
for root in sorted(name for name in holds if name not in parent):
    members = []
    stack = [root]
    while stack:
        name = stack.pop()
        members.append(name)
        stack.extend(children[name])
    kind = min(ends[name] for name in members if ends[name] is not None)
    for name in members:
        chain_of[name] = len(chains)
    chains.append((kind, members, kind == 0 and any(others[name] for name in members)))
if len(chain_of) != len(holds):
    fail(f"{len(holds) - len(chain_of)} hold buffers lie on a loop")

counts = Counter()
mixed = 0
for kind, members, shared in chains:
    counts[kind] += len(members)
    mixed += len(members) if shared else 0
lines = [summary("at", arguments.stage, len(holds), len(chains), counts, mixed)]

if previous is not None:
    added = [name for name in holds if name not in previous]
    added_counts = Counter(chains[chain_of[name]][0] for name in added)
    added_chains = len({chain_of[name] for name in added})
    added_mixed = sum(1 for name in added if chains[chain_of[name]][2])
    lines.append(summary("added at", arguments.stage, len(added), added_chains, added_counts, added_mixed))

for line in lines:
    print(line)
if arguments.output:
    try:
        with open(arguments.output, "a") as handle:
            handle.write("".join(line + "\n" for line in lines))
    except OSError as error:
        fail(f"cannot append to {arguments.output}: {error.strerror}")
