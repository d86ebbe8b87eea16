# Small databases for the hold-buffer count (openroad -python make_hold_cases.py PLATFORM_DIR FOLDER)
import os
import sys

import odb

platform, folder = sys.argv[1:3]
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x256.lef"]
BUFFER = "BUFx2_ASAP7_75t_R"


def libraries():
    database = odb.dbDatabase.create()
    for name in LEFS:
        path = os.path.join(platform, "lef", name)
        if not os.path.isfile(path):
            sys.exit(f"make_hold_cases: no LEF {path}")
        odb.read_lef(database, path)
    return database


class Design:
    def __init__(self, database):
        self.database = database
        self.block = odb.dbBlock.create(odb.dbChip.create(database, database.getTech()), "top")
        self.nets = 0

    def cell(self, master, name):
        found = self.database.findMaster(master)
        if found is None:
            sys.exit(f"make_hold_cases: no cell {master}")
        return odb.dbInst.create(self.block, found, name)

    def net(self):
        self.nets += 1
        return odb.dbNet.create(self.block, f"n{self.nets}")

    def launch(self):
        flop = self.cell("DFFHQNx1_ASAP7_75t_R", f"launch{self.nets}")
        net = self.net()
        flop.findITerm("QN").connect(net)
        return net

    # Buffers in series from net, the last one driving the given pins
    def chain(self, net, names, loads):
        for name in names:
            buffer = self.cell(BUFFER, name)
            buffer.findITerm("A").connect(net)
            net = self.net()
            buffer.findITerm("Y").connect(net)
        for inst, pin in loads:
            inst.findITerm(pin).connect(net)
        return net


def build(variant):
    design = Design(libraries())
    cell = design.cell
    ram = cell("fakeram7_64x256", "u_store/u_macro")

    # Scan input: alone, beside a D pin, and at the end of one branch
    design.chain(design.launch(), ["hold1", "u_store/hold2"], [(cell("SDFHx1_ASAP7_75t_R", "scan_a"), "SI")])
    design.chain(design.launch(), ["hold3"], [(cell("SDFHx1_ASAP7_75t_R", "scan_b"), "SI"),
                                              (cell("DFFHQNx1_ASAP7_75t_R", "flop_b"), "D")])

    # SRAM input, ahead of a D pin on the same net
    design.chain(design.launch(), ["hold4", "hold5"], [(ram, "wd_in[0]")])
    design.chain(design.launch(), ["u_store/hold6"], [(ram, "wd_in[1]"), (cell("DFFHQNx1_ASAP7_75t_R", "flop_c"), "D")])

    # SRAM input behind an inverter of the timing repair
    inverter = cell("INVx1_ASAP7_75t_R", "u_store/rebuffer1")
    design.chain(design.launch(), ["hold18"], [(inverter, "A")])
    inverter_net = design.net()
    inverter.findITerm("Y").connect(inverter_net)
    ram.findITerm("wd_in[2]").connect(inverter_net)

    # Register D, one buffer of which is new at this stage
    names = ["hold7", "hold8", "hold9"] if variant != "previous" else ["hold7", "hold8"]
    design.chain(design.launch(), names, [(cell("SDFHx1_ASAP7_75t_R", "scan_d"), "D")])

    # Other: the D pins of a gate and a latch, a port, and a buffer that
    # is not a hold buffer
    design.chain(design.launch(), ["hold10"], [(cell("AND4x1_ASAP7_75t_R", "gate_e"), "D")])
    design.chain(design.launch(), ["hold11"], [(cell("DLLx1_ASAP7_75t_R", "latch_f"), "D")])
    port = design.chain(design.launch(), ["hold12"], [])
    odb.dbBTerm.create(port, "data_out").setIoType("OUTPUT")

    # Buffers whose names mark no hold buffer
    design.chain(design.launch(), ["threshold1", "eco_clock_buffer_0", "place1"],
                 [(cell("DFFHQNx1_ASAP7_75t_R", "flop_g"), "D")])

    if variant != "previous":
        # New chains: one that branches to a D pin and an SI pin, one that
        # ends at another buffer
        fork = design.chain(design.launch(), ["hold13"], [])
        design.chain(fork, ["hold14"], [(cell("DFFHQNx1_ASAP7_75t_R", "flop_h"), "D")])
        design.chain(fork, ["hold15"], [(cell("SDFHx1_ASAP7_75t_R", "scan_h"), "SI")])
        design.chain(design.launch(), ["hold16", "place2"], [(cell("DFFHQNx1_ASAP7_75t_R", "flop_i"), "D")])
        # A buffer of the ECO's endpoint step, named by the ECO
        design.chain(design.launch(), ["eco_hold_2_0"], [(cell("SDFHx1_ASAP7_75t_R", "scan_k"), "SI")])

    if variant == "dangling":
        design.chain(design.launch(), ["hold17"], [])
    if variant == "unconnected":
        net = design.net()
        cell(BUFFER, "hold17").findITerm("Y").connect(net)
        cell("DFFHQNx1_ASAP7_75t_R", "flop_j").findITerm("D").connect(net)

    odb.write_db(design.database, os.path.join(folder, f"{variant}.odb"))


os.makedirs(folder, exist_ok=True)
for variant in ("good", "previous", "dangling", "unconnected"):
    build(variant)
odb.write_db(libraries(), os.path.join(folder, "no_block.odb"))
with open(os.path.join(folder, "not_a_database.odb"), "w") as handle:
    handle.write("good.odb\n")
