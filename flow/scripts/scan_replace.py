# Swap every plain flip-flop for its scan twin (openroad -python -exit scan_replace.py IN.odb OUT.odb)
import argparse
import os
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import (ANY_FLOP, CLOCK_GATE, PLAIN_FLOP, SCAN_FLOP, LATCH, connect_supplies, fail, find_port,
                          flop_domain, plain_name, port_net, reaches_port, read_block, remove_dead_driver)

TOOL = "scan_replace"

parser = argparse.ArgumentParser(prog=TOOL)
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
arguments = parser.parse_args()

db, block = read_block(TOOL, arguments.input)

enable_port = find_port(block, arguments.scan_enable)
if enable_port is None:
    fail(TOOL, f"no port {arguments.scan_enable}")
enable_net = port_net(block, enable_port)

# Classify the sequential cells
plain = []
scan = []
other = []
latches = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if PLAIN_FLOP.match(master):
        plain.append(inst)
    elif SCAN_FLOP.match(master):
        scan.append(inst)
    elif ANY_FLOP.match(master):
        other.append(inst)
    elif LATCH.match(master):
        latches += 1

problems = [f"{plain_name(inst.getName())} is a {inst.getMaster().getName()}, which has no scan twin here"
            for inst in other]

domains = {}
for inst in plain + scan:
    domain, reason = flop_domain(inst)
    if domain is None or domain not in arguments.clocks:
        problems.append(f"{plain_name(inst.getName())} has no known clock domain "
                        f"({reason or 'clocked by ' + domain})")
    domains[inst.getName()] = domain

if problems:
    for line in problems[:40]:
        print(f"{TOOL}: error: {line}")
    fail(TOOL, f"{len(problems)} flip-flops cannot be replaced")

# Swap, keeping name, place and nets
swapped = Counter()
kept = Counter()
drives = Counter()
for inst in plain:
    name = inst.getName()
    master_name = inst.getMaster().getName()
    match = PLAIN_FLOP.match(master_name)
    scan_name = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    master = db.findMaster(scan_name)
    if master is None:
        fail(TOOL, f"master {scan_name} is not in the database (read its LEF)")

    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    module = inst.getModule()
    group = inst.getGroup()
    dont_touch = inst.isDoNotTouch()

    odb.dbInst_destroy(inst)
    if module is not None and module != block.getTopModule():
        replacement = odb.dbInst_create(block, master, name, False, module)
    else:
        replacement = odb.dbInst_create(block, master, name)
    for pin, net in nets.items():
        if net is not None:
            replacement.findITerm(pin).connect(net)
    replacement.findITerm("SE").connect(enable_net)
    replacement.setOrient(orient)
    replacement.setLocation(location[0], location[1])
    replacement.setPlacementStatus(status)
    if group is not None:
        group.addInst(replacement)
    if dont_touch:
        replacement.setDoNotTouch(True)

    swapped[domains[name]] += 1
    drives[scan_name.split("_")[0]] += 1

for inst in scan:
    term = inst.findITerm("SE")
    if term.getNet() is None or not reaches_port(term.getNet(), arguments.scan_enable):
        old = term.getNet()
        if old is not None:
            term.disconnect()
            remove_dead_driver(old)
        term.connect(enable_net)
    kept[domains[inst.getName()]] += 1

# Test enable of the clock gates
gates = 0
rewired = 0
for inst in block.getInsts():
    if not CLOCK_GATE.match(inst.getMaster().getName()):
        continue
    gates += 1
    term = inst.findITerm("SE")
    if term.getNet() is not None and reaches_port(term.getNet(), arguments.scan_enable):
        continue
    old = term.getNet()
    if old is not None:
        term.disconnect()
        remove_dead_driver(old)
    term.connect(enable_net)
    rewired += 1

print(f"{TOOL}: {'domain':8s} {'swapped':>8s} {'already':>8s}")
for domain in arguments.clocks:
    print(f"{TOOL}: {domain:8s} {swapped[domain]:8d} {kept[domain]:8d}")
print(f"{TOOL}: {'total':8s} {sum(swapped.values()):8d} {sum(kept.values()):8d}")
print(f"{TOOL}: masters " + ", ".join(f"{name} {count}" for name, count in sorted(drives.items())))
print(f"{TOOL}: clock gates {gates}, test enable moved to {arguments.scan_enable} on {rewired}")
if latches:
    print(f"{TOOL}: warning: {latches} latches are not on a chain")

remaining = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
if remaining:
    fail(TOOL, f"{len(remaining)} flip-flops are still plain")

connect_supplies(block)
odb.write_db(db, arguments.output)
print(f"{TOOL}: wrote {arguments.output}")
