# Stitch the scan chains by placement (openroad -python -exit scan_stitch.py IN.odb OUT.odb CHAINS.json)
import argparse
import fnmatch
import json
import math
import os
import sys
from collections import defaultdict
from itertools import accumulate

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import (PLAIN_FLOP, SCAN_FLOP, SYNCHRONIZER_NAME, center, connect_supplies, fail, find_port,
                          flop_domain, plain_name, port_net, read_block, remove_dead_driver, source_through_buffers,
                          vt_suffix)

TOOL = "scan_stitch"
LOCKUP_PREFIX = "scan_lockup_"
OUT_GATE_PREFIX = "scan_out_gate_"
OUT_BUFFER_PREFIX = "scan_out_buffer_"

parser = argparse.ArgumentParser(prog=TOOL)
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("chains_json")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
parser.add_argument("--lockup", default="DLLx1")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--out-gate", default="AND2x2_ASAP7_75t_R",
                    help="AND gate between each chain's end and its scan_out port, enabled by scan_en")
parser.add_argument("--out-buffer", default="BUFx4f_ASAP7_75t_R",
                    help="buffer beside each scan_out port, after the gate")
parser.add_argument("--first-stage", action="append", default=[],
                    help="instance name pattern of further synchronizer first stages")
arguments = parser.parse_args()

db, block = read_block(TOOL, arguments.input)
micron = block.getDbUnitsPerMicron()

# Earlier stitch, if any
for inst in list(block.getInsts()):
    if inst.getName().startswith((LOCKUP_PREFIX, OUT_GATE_PREFIX, OUT_BUFFER_PREFIX)):
        net = inst.findITerm("Q" if inst.getName().startswith(LOCKUP_PREFIX) else "Y").getNet()
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)

# Scan flops and their domains
plain = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
if plain:
    fail(TOOL, f"{len(plain)} plain flip-flops left (run scan_replace first), e.g. {plain_name(plain[0].getName())}")

flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
if len(flops) < arguments.chains:
    fail(TOOL, f"{len(flops)} scan flops for {arguments.chains} chains")

domain_of = {}
for inst in flops:
    domain, reason = flop_domain(inst)
    if domain not in arguments.clocks:
        fail(TOOL, f"{plain_name(inst.getName())} has no known clock domain ({reason or domain})")
    if not inst.isPlaced():
        fail(TOOL, f"{plain_name(inst.getName())} is not placed (stitch after global placement)")
    domain_of[inst.getName()] = domain

position = {inst.getName(): center(inst) for inst in flops}
by_name = {inst.getName(): inst for inst in flops}

# Synchronizer first stages, by name and by a D pin fed from the other domain
first_stage = set()
named = 0
structural = 0
for inst in flops:
    name = inst.getName()
    if SYNCHRONIZER_NAME.search(plain_name(name)) or any(fnmatch.fnmatchcase(plain_name(name), pattern)
                                                         for pattern in arguments.first_stage):
        first_stage.add(name)
        named += 1
        continue
    net = inst.findITerm("D").getNet()
    source = source_through_buffers(net) if net is not None else None
    if isinstance(source, odb.dbITerm):
        driver = source.getInst().getName()
        if driver in domain_of and domain_of[driver] != domain_of[name]:
            first_stage.add(name)
            structural += 1
print(f"{TOOL}: synchronizer first stages {len(first_stage)} ({named} by name, {structural} by a crossing D)")

# Chain lengths, placing each domain boundary on a chain boundary where the counts allow
members = defaultdict(list)
for inst in flops:
    members[domain_of[inst.getName()]].append(inst.getName())
domains = sorted(members, key=lambda d: sum(position[n][0] for n in members[d]) / len(members[d]))

total = len(flops)
chains = arguments.chains
base, extra = divmod(total, chains)
lengths = []
extra_left = extra
for boundary in list(accumulate(len(members[d]) for d in domains))[:-1]:
    remaining = boundary - sum(lengths)
    for count in range(0, chains - len(lengths) + 1):
        long_chains = remaining - count * base
        if 0 <= long_chains <= min(count, extra_left) and extra_left - long_chains <= chains - len(lengths) - count:
            lengths += [base + 1] * long_chains + [base] * (count - long_chains)
            extra_left -= long_chains
            break
while len(lengths) < chains:
    lengths.append(base + 1 if extra_left else base)
    extra_left -= 1 if extra_left else 0
assert sum(lengths) == total and extra_left == 0

# Cut the domain sequence into chains: each chain is a list of (domain, count) pieces
pieces = []
cursor = 0
domain_starts = []
start = 0
for domain in domains:
    domain_starts.append((domain, start, start + len(members[domain])))
    start += len(members[domain])
for length in lengths:
    chain = []
    for domain, low, high in domain_starts:
        overlap = min(cursor + length, high) - max(cursor, low)
        if overlap > 0:
            chain.append([domain, overlap])
    pieces.append(chain)
    cursor += length


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(names):
    return (sum(position[n][0] for n in names) / len(names), sum(position[n][1] for n in names) / len(names))


def nearest(pool, point, count):
    chosen = sorted(pool, key=lambda n: distance(position[n], point))[:count]
    return chosen


def bisect(names, sizes):
    if len(sizes) == 1:
        return [names]
    half = len(sizes) // 2
    xs = [position[n][0] for n in names]
    ys = [position[n][1] for n in names]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(names, key=lambda n: position[n][axis])
    cut = sum(sizes[:half])
    return bisect(ordered[:cut], sizes[:half]) + bisect(ordered[cut:], sizes[half:])


def serpentine(names):
    if len(names) < 3:
        return list(names)
    xs = [position[n][0] for n in names]
    ys = [position[n][1] for n in names]
    width = max(max(xs) - min(xs), 1)
    height = max(max(ys) - min(ys), 1)
    along, across = (1, 0) if height >= width else (0, 1)
    span_along = height if along == 1 else width
    span_across = width if along == 1 else height
    bands = max(1, round(math.sqrt(len(names) * span_across / (3 * span_along))))
    low = min(position[n][across] for n in names)

    def key(n):
        band = min(bands - 1, int((position[n][across] - low) * bands / span_across))
        coordinate = position[n][along]
        return (band, coordinate if band % 2 == 0 else -coordinate)

    return sorted(names, key=key)


# Spatial groups for every piece, domain by domain from west to east
groups = {}
for domain in domains:
    pool = set(members[domain])
    leading = [(k, p) for k, chain in enumerate(pieces) for p, (d, _) in enumerate(chain) if d == domain and p > 0]
    trailing = [(k, p) for k, chain in enumerate(pieces) for p, (d, _) in enumerate(chain)
                if d == domain and p == 0 and len(chain) > 1]
    for k, p in leading:
        previous = groups[(k, p - 1)]
        chosen = nearest(pool, position[previous[-1]], pieces[k][p][1])
        pool -= set(chosen)
        ordered = serpentine(chosen)
        junction = position[previous[-1]]
        if distance(position[ordered[-1]], junction) < distance(position[ordered[0]], junction):
            ordered.reverse()
        groups[(k, p)] = ordered
    for k, p in trailing:
        following = pieces[k][p + 1][0]
        target = centroid(members[following])
        chosen = nearest(pool, target, pieces[k][p][1])
        pool -= set(chosen)
        ordered = serpentine(chosen)
        if distance(position[ordered[0]], target) < distance(position[ordered[-1]], target):
            ordered.reverse()
        groups[(k, p)] = ordered
    whole = [k for k, chain in enumerate(pieces) if len(chain) == 1 and chain[0][0] == domain]
    if whole:
        for k, names in zip(whole, bisect(sorted(pool), [pieces[k][0][1] for k in whole])):
            groups[(k, 0)] = serpentine(names)
    else:
        assert not pool


def move_off_end(ordered):
    if ordered[-1] not in first_stage:
        return ordered
    for i in range(len(ordered) - 2, -1, -1):
        if ordered[i] not in first_stage:
            return ordered[:i] + ordered[i + 1:] + [ordered[i]]
    fail(TOOL, "a chain piece holds only synchronizer first stages")


# Assemble chains, no piece ending on a synchronizer first stage
assembled = []
for k, chain in enumerate(pieces):
    parts = [move_off_end(groups[(k, p)]) for p in range(len(chain))]
    assembled.append(parts)

# Ports, matched to the chains by height when they are placed
scan_in = [find_port(block, f"{arguments.scan_in}[{k}]") for k in range(chains)]
scan_out = [find_port(block, f"{arguments.scan_out}[{k}]") for k in range(chains)]
for k in range(chains):
    if scan_in[k] is None or scan_out[k] is None:
        fail(TOOL, f"no port {arguments.scan_in}[{k}] or {arguments.scan_out}[{k}]")


def pin_location(port):
    if str(port.getFirstPinPlacementStatus()) in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
        found, x, y = port.getFirstPinLocation()
        if found:
            return (x, y)
    return None


pins_placed = all(pin_location(port) is not None for port in scan_in + scan_out)
if pins_placed:
    order = sorted(range(chains), key=lambda k: centroid([n for part in assembled[k] for n in part])[1])
    ports = sorted(range(chains), key=lambda k: pin_location(scan_in[k])[1])
    assembled = [assembled[order[ports.index(k)]] for k in range(chains)]
    for k in range(chains):
        parts = assembled[k]
        first = parts[0][0]
        last = parts[-1][-1]
        source = pin_location(scan_in[k])
        if distance(position[last], source) < distance(position[first], source):
            assembled[k] = [move_off_end(list(reversed(part))) for part in reversed(parts)]

# Connect
out_gate_master = db.findMaster(arguments.out_gate)
out_buffer_master = db.findMaster(arguments.out_buffer)
if out_gate_master is None or out_buffer_master is None:
    fail(TOOL, f"no scan_out gate master {arguments.out_gate} or buffer master {arguments.out_buffer}")
core = block.getCoreArea()
scan_enable_port = find_port(block, arguments.scan_enable)
if scan_enable_port is None or scan_enable_port.getNet() is None:
    fail(TOOL, f"no connected port {arguments.scan_enable}")
scan_enable_net = scan_enable_port.getNet()
records = []
lockups = 0
wire = 0.0
for k, parts in enumerate(assembled):
    previous_net = port_net(block, scan_in[k])
    previous_flop = None
    previous_point = pin_location(scan_in[k])
    elements = []
    chain_wire = 0.0
    for p, part in enumerate(parts):
        if p > 0:
            launch = by_name[previous_flop]
            capture = by_name[part[0]]
            master = db.findMaster(f"{arguments.lockup}_ASAP7_75t_{vt_suffix(launch.getMaster().getName())}")
            if master is None:
                fail(TOOL, f"no lockup latch master {arguments.lockup}")
            latch_name = f"{LOCKUP_PREFIX}{k}_{p}"
            latch = odb.dbInst_create(block, master, latch_name)
            latch.findITerm("D").connect(previous_net)
            latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
            latch_net = odb.dbNet_create(block, f"{latch_name}_q")
            latch.findITerm("Q").connect(latch_net)
            x = (launch.getLocation()[0] + capture.getLocation()[0]) // 2
            y = (launch.getLocation()[1] + capture.getLocation()[1]) // 2
            latch.setLocation(x, y)
            latch.setPlacementStatus("PLACED")
            if launch.getGroup() is not None:
                launch.getGroup().addInst(latch)
            previous_net = latch_net
            lockups += 1
            elements.append({"lockup": latch_name, "clock": domain_of[previous_flop],
                             "after": plain_name(previous_flop)})
        for name in part:
            inst = by_name[name]
            scan_input = inst.findITerm("SI")
            old = scan_input.getNet()
            if old is not None:
                scan_input.disconnect()
                remove_dead_driver(old)
            scan_input.connect(previous_net)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, f"scan_{k}_{len(elements)}_qn"))
            previous_net = output.getNet()
            if previous_point is not None:
                chain_wire += distance(previous_point, position[name])
            previous_point = position[name]
            previous_flop = name
            elements.append(name)
    # The chain's end reaches scan_out through an AND with scan_en, so that
    # in functional mode scan_out stays low, as the RTL ties it, instead of
    # following a flop that has no reset. A buffer beside the port drives it,
    # and the wire between gets repeaters in electrical repair.
    gate = odb.dbInst_create(block, out_gate_master, f"{OUT_GATE_PREFIX}{k}")
    gate.findITerm("A").connect(previous_net)
    gate.findITerm("B").connect(scan_enable_net)
    gate_net = odb.dbNet_create(block, f"{OUT_GATE_PREFIX}{k}_y")
    gate.findITerm("Y").connect(gate_net)
    gate.setLocation(*by_name[previous_flop].getLocation())
    gate.setPlacementStatus("PLACED")
    buffer = odb.dbInst_create(block, out_buffer_master, f"{OUT_BUFFER_PREFIX}{k}")
    buffer.findITerm("A").connect(gate_net)
    buffer_net = odb.dbNet_create(block, f"{OUT_BUFFER_PREFIX}{k}_y")
    buffer.findITerm("Y").connect(buffer_net)
    port_point = pin_location(scan_out[k]) or by_name[previous_flop].getLocation()
    buffer.setLocation(min(max(port_point[0], core.xMin()), core.xMax() - buffer.getMaster().getWidth()),
                       min(max(port_point[1], core.yMin()), core.yMax() - buffer.getMaster().getHeight()))
    buffer.setPlacementStatus("PLACED")
    old = scan_out[k].getNet()
    if old is not None:
        scan_out[k].disconnect()
        remove_dead_driver(old)
    scan_out[k].connect(buffer_net)
    if pin_location(scan_out[k]) is not None:
        chain_wire += distance(previous_point, pin_location(scan_out[k]))
    wire += chain_wire

    flop_names = [plain_name(e) for e in elements if isinstance(e, str)]
    records.append({
        "index": k,
        "scan_in": f"{arguments.scan_in}[{k}]",
        "scan_out": f"{arguments.scan_out}[{k}]",
        "length": len(flop_names),
        "inverted": len(flop_names) % 2,
        "domains": [domain_of[part[0]] for part in parts],
        "flops": flop_names,
        "lockups": [e for e in elements if isinstance(e, dict)],
        "wire_um": round(chain_wire / micron, 1),
    })

connect_supplies(block)

# Report
print(f"{TOOL}: {'chain':>5s} {'length':>6s} {'inverted':>8s} {'lockups':>7s} {'wire um':>8s}  domains")
for record in records:
    print(f"{TOOL}: {record['index']:5d} {record['length']:6d} {record['inverted']:8d} {len(record['lockups']):7d} "
          f"{record['wire_um']:8.1f}  {' > '.join(record['domains'])}")
counts = ", ".join(f"{d} {len(members[d])}" for d in domains)
print(f"{TOOL}: {total} flops ({counts}), lengths {min(lengths)} to {max(lengths)}, "
      f"{lockups} lockup latches, scan wire {wire / micron:.0f} um")
ends = [name for parts in assembled for name in [parts[-1][-1]] + [part[-1] for part in parts[:-1]]]
if any(name in first_stage for name in ends):
    fail(TOOL, "a chain or a lockup follows a synchronizer first stage")

odb.write_db(db, arguments.output)
os.makedirs(os.path.dirname(os.path.abspath(arguments.chains_json)), exist_ok=True)
with open(arguments.chains_json, "w") as handle:
    json.dump({
        "design": block.getName(),
        "scan_enable": "scan_en",
        "chains": records,
        "lockups": lockups,
        "flops": total,
        "domains": {d: len(members[d]) for d in domains},
    }, handle, indent=1)
print(f"{TOOL}: wrote {arguments.output} and {arguments.chains_json}")
