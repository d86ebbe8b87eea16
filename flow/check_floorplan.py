# Floorplan and scan targets on a placed database (openroad -python check_floorplan.py DB.odb)

import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UPRIGHT = {"R0", "MY"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def setting(name):
    if name in os.environ:
        return os.environ[name]
    for file in ("settings.mk", "settings_backend.mk"):
        path = os.path.join(ROOT, "flow", file)
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    found = re.match(rf"^{name}\s*:?=\s*(.*?)\s*$", line)
                    if found and "$(" not in found.group(1):
                        return found.group(1)
    raise SystemExit(f"check_floorplan: setting {name} is missing")


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.core = self.block.getCoreArea()
        self.die = self.block.getDieArea()
        self.macros = sorted(
            (inst for inst in self.block.getInsts() if inst.getMaster().isBlock()),
            key=lambda inst: inst.getName())
        self.cells = [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]
        self.regions = {}
        for name in ("control", "ingress", "register_file", "covariance"):
            found = odb.dbStringProperty.find(self.block, f"floorplan_region_{name}")
            if found is None:
                raise SystemExit(f"check_floorplan: the database has no region {name}")
            self.regions[name] = [self.to_dbu(float(value)) for value in found.getValue().split()]

    def um(self, value):
        return value / self.dbu

    def to_dbu(self, value):
        return round(value * self.dbu)

    def halo_box(self, inst, halo):
        box = inst.getBBox()
        return (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_utilization(design):
    problems = []
    core = design.core
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in design.block.getInsts())
    utilization = used / core_area
    target = float(setting("FLOORPLAN_UTILIZATION"))
    ceiling = float(setting("CHECK_UTILIZATION_MAX"))
    print(f"utilization: {100 * utilization:.1f}% (outline set at {100 * target:.0f}%, at most {100 * ceiling:.0f}%)")
    if utilization > ceiling:
        problems.append(f"utilization {100 * utilization:.1f}% is above {100 * ceiling:.0f}%")
    return problems


def check_regions(design):
    problems = []
    unplaced = [inst.getName() for inst in design.cells if not inst.isPlaced()]
    if unplaced:
        return [f"{len(unplaced)} cells are not placed, such as {unplaced[0]}"]
    halo = design.to_dbu(float(setting("FLOORPLAN_HALO")))
    register = float(setting("FLOORPLAN_DENSITY_REGISTER_FILE"))
    other = float(setting("FLOORPLAN_DENSITY_OTHER"))
    tolerance = float(setting("CHECK_DENSITY_TOLERANCE"))
    blocked = [design.halo_box(inst, halo) for inst in design.macros]
    order = ["control", "ingress", "register_file", "covariance"]
    for left, right in zip(order, order[1:]):
        if design.regions[left][2] != design.regions[right][0]:
            problems.append(f"regions {left} and {right} do not abut")
    for name in order:
        region = design.regions[name]
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, box) for box in blocked)
        area = sum(overlap(region, box_of(inst)) for inst in design.cells)
        density = area / free
        width = design.um(region[2] - region[0])
        print(f"region {name}: {width:.1f} um wide, density {100 * density:.1f}%")
        if name == "register_file":
            if abs(density - register) > tolerance:
                problems.append(f"register-file density {100 * density:.1f}% is not within "
                                f"{100 * tolerance:.0f} points of {100 * register:.0f}%")
        elif density > other:
            problems.append(f"{name} density {100 * density:.1f}% is above {100 * other:.0f}%")
    return problems


def check_halos(design):
    problems = []
    halo = design.to_dbu(float(setting("FLOORPLAN_HALO")))
    for macro in design.macros:
        keep_out = design.halo_box(macro, halo)
        intruders = [inst.getName() for inst in design.cells if overlap(keep_out, box_of(inst))]
        if intruders:
            problems.append(f"{len(intruders)} cells inside the halo of {macro.getName()}, "
                            f"such as {intruders[0]}")
        for row in design.block.getRows():
            box = row.getBBox()
            if overlap(keep_out, (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                problems.append(f"row {row.getName()} enters the halo of {macro.getName()}")
                break
    return problems


def check_macros(design):
    problems = []
    grid = design.to_dbu(float(setting("FLOORPLAN_MACRO_GRID")))
    halo = design.to_dbu(float(setting("FLOORPLAN_HALO")))
    core = design.core
    m4_tracks = set(design.block.findTrackGrid(design.tech.findLayer("M4")).getGridY())
    ingress = [inst for inst in design.macros if inst.getMaster().getName() == "fakeram7_64x256"]
    covariance = [inst for inst in design.macros if inst.getMaster().getName() == "fakeram_256x128"]
    if len(ingress) != 2 or len(covariance) != 4:
        return [f"expected 2 ingress and 4 covariance SRAMs, found {len(ingress)} and {len(covariance)}"]

    for inst in design.macros:
        name = inst.getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        print(f"macro {name}: {orient} at ({design.um(box.xMin()):.3f}, {design.um(box.yMin()):.3f})")
        if orient not in UPRIGHT:
            problems.append(f"{name} is turned to {orient}, only R0 and MY are allowed")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} is off the {design.um(grid)} um grid")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            problems.append(f"{name} lies outside the core")
        for other in design.macros:
            if other.getName() < name and overlap(box_of(inst), design.halo_box(other, halo)):
                problems.append(f"{name} overlaps {other.getName()} or its halo")
        off_track = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            layers = {box.getTechLayer().getName()
                      for pin in iterm.getMTerm().getMPins() for box in pin.getGeometry()}
            if layers == {"M4"}:
                box = iterm.getBBox()
                if (box.yMin() + box.yMax()) // 2 not in m4_tracks:
                    off_track.append(iterm.getMTerm().getName())
        if off_track:
            problems.append(f"{name}: {len(off_track)} M4 pins off the M4 tracks, such as {off_track[0]}")

    # Ingress pair at the north edge, pins facing each other (MY then R0)
    if [inst.getOrient() for inst in ingress] != ["MY", "R0"]:
        problems.append("the ingress SRAMs are not MY then R0")
    elif ingress[0].getBBox().xMax() >= ingress[1].getBBox().xMin():
        problems.append("the ingress SRAMs do not face a channel between them")
    for inst in ingress:
        if core.yMax() - inst.getBBox().yMax() > halo + grid:
            problems.append(f"{inst.getName()} is not at the north edge")

    # Covariance SRAMs in two facing pairs, west to east
    if [inst.getOrient() for inst in covariance] != ["MY", "R0", "MY", "R0"]:
        problems.append("the covariance SRAMs are not MY, R0, MY, R0")
    edges = [inst.getBBox().xMin() for inst in covariance]
    if edges != sorted(edges):
        problems.append("the covariance SRAMs are not in name order from west to east")
    region = design.regions["covariance"]
    for inst in covariance:
        box = inst.getBBox()
        if box.xMin() < region[0] or box.xMax() > region[2]:
            problems.append(f"{inst.getName()} lies outside the covariance region")
    region = design.regions["ingress"]
    for inst in ingress:
        box = inst.getBBox()
        if box.xMin() < region[0] or box.xMax() > region[2]:
            problems.append(f"{inst.getName()} lies outside the ingress region")
    return problems


def check_pins(design):
    problems = []
    die = design.die
    lowest, highest = (ROUTING_LAYERS.index(layer) for layer in ("M5", "M7"))
    north = (design.regions["ingress"][0], design.regions["register_file"][2])
    south = (design.regions["register_file"][0], design.regions["register_file"][2])
    counts = {"north": 0, "south": 0, "west": 0}
    for bterm in design.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            problems.append(f"port {name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in ROUTING_LAYERS or not lowest <= ROUTING_LAYERS.index(layer) <= highest:
                    problems.append(f"port {name} is on {layer}, not on M5 to M7")
                x = (box.xMin() + box.xMax()) // 2
                if box.yMax() == die.yMax():
                    side = "north"
                elif box.yMin() == die.yMin():
                    side = "south"
                elif box.xMin() == die.xMin():
                    side = "west"
                else:
                    side = "east"
                if name.startswith("res_"):
                    wanted = side == "north" and north[0] <= x <= north[1]
                    where = "the north edge over the ingress and register-file regions"
                elif name.startswith("inv_"):
                    wanted = side == "south" and south[0] <= x <= south[1]
                    where = "the south edge under the register-file region"
                else:
                    wanted = side == "west"
                    where = "the west edge"
                if not wanted:
                    problems.append(f"port {name} is not on {where}")
                counts[side] = counts.get(side, 0) + 1
    print("pins: " + ", ".join(f"{count} {side}" for side, count in counts.items()))
    return problems


def check_routing(design):
    problems = []
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", "kiska_irc.limits.toml"), "rb"))
    top = limits["routing"]["top_layer"]
    for name in ("GRT_SIGNAL_LAYERS", "GRT_CLOCK_LAYERS"):
        layers = setting(name).split("-")
        if ROUTING_LAYERS.index(layers[-1]) > ROUTING_LAYERS.index(top):
            problems.append(f"{name} reaches {layers[-1]}, above {top}")
    wired = {}
    for net in design.block.getNets():
        wire = net.getWire()
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer().getName()
                if ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(top):
                    wired[net.getName()] = layer
    for name, layer in wired.items():
        problems.append(f"signal net {name} is wired on {layer}, above {top}")
    print(f"routing: signals up to {top}, {len(wired)} nets above it")
    return problems


def check_scan(design):
    # Scan chain count and balance (16 chains, lengths within one flop) go here,
    # once the chains are stitched.
    print("scan: chains not judged here yet")
    return []


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: openroad -python check_floorplan.py DESIGN.odb")
    design = Design(sys.argv[1])
    problems = []
    for check in (check_utilization, check_regions, check_halos, check_macros, check_pins,
                  check_routing, check_scan):
        problems += check(design)
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"check_floorplan: {len(problems)} violations")
    sys.exit(1 if problems else 0)


main()
