# Netlist helpers shared by the scan scripts (OpenROAD Python, odb only)
import os
import re
import sys

import odb

PLAIN_FLOP = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx([1-4])_ASAP7_75t_(R|L|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(R|L|SL)$")
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
TIE = re.compile(r"^TIE(HI|LO)x")
SYNCHRONIZER_NAME = re.compile(r"(^|[._/])meta($|[\[$_.])")


def fail(tool, message):
    print(f"{tool}: error: {message}")
    sys.exit(1)


def read_block(tool, path):
    if not os.path.isfile(path):
        fail(tool, f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(tool, f"{path} holds no block")
    return db, chip.getBlock()


def plain_name(name):
    return name.replace("\\", "")


def find_port(block, name):
    port = block.findBTerm(name)
    if port is None:
        for candidate in block.getBTerms():
            if plain_name(candidate.getName()) == name:
                return candidate
    return port


def vt_suffix(master_name):
    return master_name.rsplit("_", 1)[1]


def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def output_term(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term
    return None


def net_driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def input_port(net):
    for port in net.getBTerms():
        if port.getIoType() in ("INPUT", "INOUT"):
            return port
    return None


# Clock port behind a net, through buffers, inverters and clock gates, with the inversions on the way
def clock_root(net):
    inversions = 0
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        port = input_port(net)
        if port is not None:
            return plain_name(port.getName()), inversions
        driver = net_driver(net)
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            net = single_input(inst).getNet()
        else:
            return None, inversions
    return None, inversions


def flop_domain(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return None, "clock pin unconnected"
    root, inversions = clock_root(net)
    if root is None:
        return None, "clock not traced to a port"
    if inversions % 2:
        return None, f"clock {root} arrives inverted"
    return root, ""


# Driver of a net, seen back through buffers and inverters
def source_through_buffers(net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        port = input_port(net)
        if port is not None:
            return port
        driver = net_driver(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            net = single_input(inst).getNet()
        else:
            return driver
    return None


# Driven by the named input port through buffers only
def reaches_port(net, port_name):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        port = input_port(net)
        if port is not None:
            return plain_name(port.getName()) == port_name
        driver = net_driver(net)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            return False
        net = single_input(driver.getInst()).getNet()
    return False


def has_loads(net):
    if any(port.getIoType() == "OUTPUT" for port in net.getBTerms()):
        return True
    return any(term.isInputSignal() for term in net.getITerms())


# A tie cell or buffer whose net lost its last load goes, and its own source if that dies too
def remove_dead_driver(net):
    removed = 0
    while net is not None and not has_loads(net):
        driver = net_driver(net)
        if driver is None:
            if not net.getBTerms():
                odb.dbNet_destroy(net)
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if not (TIE.match(master) or BUFFER.match(master) or INVERTER.match(master)):
            break
        source = single_input(inst)
        upstream = source.getNet() if source is not None else None
        odb.dbInst_destroy(inst)
        if not net.getBTerms():
            odb.dbNet_destroy(net)
        removed += 1
        net = upstream
    return removed


def port_net(block, port):
    net = port.getNet()
    if net is None:
        net = odb.dbNet_create(block, plain_name(port.getName()))
        port.connect(net)
    return net


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def connect_supplies(block):
    if block.getGlobalConnects():
        block.globalConnect(False, False)
