# Scan checks on a stitched database (openroad -python -exit flow/check_scan.py DESIGN.odb [--chains CHAINS.json])
import argparse
import fnmatch
import json
import os
import re
import sys
from collections import Counter

import odb

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF)")
LOCKUP_LATCH = re.compile(r"^DLLx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
AND_GATE = re.compile(r"^AND2x\d_ASAP7_75t_(R|L|SL)$")
SYNCHRONIZER_NAME = re.compile(r"(^|[._/])meta($|[\[$_.])")

parser = argparse.ArgumentParser(prog="check_scan")
parser.add_argument("odb")
parser.add_argument("--chains", help="chain list written by scan_stitch, compared with the traced chains")
parser.add_argument("--count", type=int, default=16)
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
parser.add_argument("--first-stage", action="append", default=[],
                    help="instance name pattern of further synchronizer first stages")
arguments = parser.parse_args()

misses = []


def miss(message):
    misses.append(message)


def plain(name):
    return name.replace("\\", "")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def input_port(net):
    for port in net.getBTerms():
        if port.getIoType() in ("INPUT", "INOUT"):
            return plain(port.getName())
    return None


def only_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def output(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term
    return None


# Port behind a net and the inversions on the way, through buffers (and clock gates if asked)
def back_to_port(net, through_gates):
    inversions = 0
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        port = input_port(net)
        if port is not None:
            return port, inversions
        term = driver(net)
        if term is None:
            return None, inversions
        inst = term.getInst()
        master = inst.getMaster().getName()
        if through_gates and CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = only_input(inst).getNet()
        else:
            return None, inversions
    return None, inversions


def domain(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return None
    port, inversions = back_to_port(net, True)
    if port not in arguments.clocks or inversions % 2:
        return None
    return port


# A two-input AND passes the chain where its other input is scan_en, true
# (the gate in front of each scan_out port)
def scan_enabled(inst, pin):
    others = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() != pin]
    if len(others) != 1 or others[0].getNet() is None:
        return False
    port, inversions = back_to_port(others[0].getNet(), False)
    return port == arguments.scan_enable and inversions % 2 == 0


# Scan inputs, lockup latches and scan-out ports fed by a net, through buffers,
# inverters and scan-enabled AND gates
def scan_sinks(net):
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for port in current.getBTerms():
            if port.getIoType() == "OUTPUT" and plain(port.getName()).startswith(arguments.scan_out + "["):
                sinks.append(("port", port, inversions))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", inst, inversions))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                sinks.append(("latch", inst, inversions))
            elif BUFFER.match(master):
                stack.append((output(inst).getNet(), inversions))
            elif AND_GATE.match(master) and scan_enabled(inst, pin):
                stack.append((output(inst).getNet(), inversions))
            elif INVERTER.match(master):
                stack.append((output(inst).getNet(), inversions + 1))
    return sinks


if not os.path.isfile(arguments.odb):
    print(f"check_scan: FAIL: no database {arguments.odb}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    print(f"check_scan: FAIL: {arguments.odb} holds no block")
    sys.exit(1)
block = db.getChip().getBlock()
ports = {plain(port.getName()): port for port in block.getBTerms()}

# Flops, domains and synchronizer first stages
flops = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if SCAN_FLOP.match(master):
        flops[inst.getName()] = inst
    elif ANY_FLOP.match(master):
        miss(f"{plain(inst.getName())} is a plain flip-flop ({master})")
domains = {}
for name, inst in flops.items():
    domains[name] = domain(inst)
    if domains[name] is None:
        miss(f"{plain(name)} has no clock domain among {', '.join(arguments.clocks)}")

first_stage = set()
for name, inst in flops.items():
    if SYNCHRONIZER_NAME.search(plain(name)) or any(fnmatch.fnmatchcase(plain(name), pattern)
                                                    for pattern in arguments.first_stage):
        first_stage.add(name)
        continue
    net = inst.findITerm("D").getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        term = driver(net)
        if term is None:
            break
        source = term.getInst()
        master = source.getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            net = only_input(source).getNet()
            continue
        if source.getName() in flops and domains.get(source.getName()) not in (None, domains[name]):
            first_stage.add(name)
        break

# Trace every chain from its scan input
chains = []
on_chain = Counter()
for k in range(arguments.count):
    start = ports.get(f"{arguments.scan_in}[{k}]")
    end_name = f"{arguments.scan_out}[{k}]"
    if start is None or end_name not in ports:
        miss(f"chain {k}: no port {arguments.scan_in}[{k}] or {end_name}")
        chains.append(None)
        continue
    elements = []
    inversions = 0
    net = start.getNet()
    visited = set()
    ended = False
    while net is not None:
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            where = plain(elements[-1][1]) if elements else f"{arguments.scan_in}[{k}]"
            miss(f"chain {k}: {'no' if not sinks else len(sinks)} scan inputs after {where}")
            break
        kind, target, parity = sinks[0]
        inversions += parity
        if kind == "port":
            if plain(target.getName()) != end_name:
                miss(f"chain {k} ends at {plain(target.getName())}")
            ended = True
            break
        if target.getName() in visited:
            miss(f"chain {k} loops at {plain(target.getName())}")
            break
        visited.add(target.getName())
        elements.append((kind, target.getName()))
        if kind == "flop":
            on_chain[target.getName()] += 1
            inversions += 1
            net = target.findITerm("QN").getNet()
        else:
            net = target.findITerm("Q").getNet()
    chains.append({"elements": elements, "inverted": inversions % 2, "complete": ended})

# Lengths
lengths = [sum(1 for kind, _ in chain["elements"] if kind == "flop") for chain in chains if chain]
if len(lengths) == arguments.count and max(lengths) - min(lengths) > 1:
    miss(f"chain lengths run from {min(lengths)} to {max(lengths)}")

# Every flop on exactly one chain
off_chain = sorted(plain(name) for name in flops if on_chain[name] == 0)
if off_chain:
    miss(f"{len(off_chain)} scan flops are on no chain, e.g. {', '.join(off_chain[:3])}")
for name in flops:
    if on_chain[name] > 1:
        miss(f"{plain(name)} is on {on_chain[name]} chains")

# Lockups at domain changes, and chain ends
lockups = 0
for k, chain in enumerate(chains):
    if not chain or not chain["elements"]:
        continue
    previous = None
    latches = []
    for kind, name in chain["elements"]:
        if kind == "latch":
            latches.append(name)
            continue
        if previous is not None:
            if previous in first_stage and latches:
                miss(f"chain {k}: synchronizer first stage {plain(previous)} feeds lockup {plain(latches[0])}")
            if domains[previous] != domains[name]:
                clocks = [domain(block.findInst(latch)) for latch in latches]
                if domains[previous] not in clocks:
                    miss(f"chain {k}: no lockup latch on {domains[previous]} between {plain(previous)} "
                         f"({domains[previous]}) and {plain(name)} ({domains[name]})")
                else:
                    lockups += 1
        elif latches:
            miss(f"chain {k}: latch {plain(latches[0])} before the first flop")
        previous = name
        latches = []
    if latches:
        miss(f"chain {k}: latch {plain(latches[0])} after the last flop")
    if previous in first_stage:
        miss(f"chain {k} ends on synchronizer first stage {plain(previous)}")

# Scan enable on every scan flop and clock gate
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
        continue
    net = inst.findITerm("SE").getNet()
    port, inversions = back_to_port(net, False) if net is not None else (None, 0)
    if port != arguments.scan_enable or inversions % 2:
        kind = "clock gate" if CLOCK_GATE.match(master) else "scan flop"
        miss(f"{kind} {plain(inst.getName())}: SE is not on {arguments.scan_enable}")

# The stitcher's list against the netlist
if arguments.chains:
    with open(arguments.chains) as handle:
        listed = json.load(handle)["chains"]
    if len(listed) != arguments.count:
        miss(f"{arguments.chains} lists {len(listed)} chains")
    for record in listed:
        chain = chains[record["index"]] if record["index"] < len(chains) else None
        if not chain:
            continue
        traced = [plain(name) for kind, name in chain["elements"] if kind == "flop"]
        if traced != record["flops"]:
            miss(f"chain {record['index']}: flop order differs from {arguments.chains}")
        if chain["inverted"] != record["inverted"]:
            miss(f"chain {record['index']}: inversion {chain['inverted']}, listed {record['inverted']}")

gates = sum(1 for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName()))
counts = Counter(domains.values())
summary = ", ".join(f"{d} {counts[d]}" for d in arguments.clocks)
print(f"check_scan: {len(flops)} scan flops ({summary}), {len(first_stage)} synchronizer first stages, "
      f"{gates} clock gates")
if lengths:
    print(f"check_scan: {len(lengths)} chains traced, lengths {min(lengths)} to {max(lengths)}, "
          f"{lockups} lockup latches at domain changes")
if misses:
    for message in misses[:50]:
        print(f"check_scan: FAIL: {message}")
    if len(misses) > 50:
        print(f"check_scan: FAIL: {len(misses) - 50} more")
    sys.exit(1)
print("check_scan: PASS")
