# Hold buffers (hold<N>) on the inputs of each SRAM, counted from each input
# pin back through repeaters (BUF, INV, HB), on a stage database
# openroad -python -no_splash -exit flow/probes/sram_hold_buffers.py <odb>
import sys, re, odb
HOLD = re.compile(r"(^|/)hold\d+$"); REP = re.compile(r"^(BUF|INV|HB)")
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
def driver(net):
    for it in net.getITerms():
        if it.isOutputSignal(): return it.getInst()
    return None
for inst in block.getInsts():
    if not inst.getMaster().isBlock(): continue
    total = 0; pins = 0
    for it in inst.getITerms():
        if not it.isInputSignal() or it.getNet() is None or it.getMTerm().getName() == 'clk': continue
        net = it.getNet(); n = 0; seen = set()
        while True:
            d = driver(net)
            if d is None or d.getName() in seen: break
            seen.add(d.getName())
            if not REP.match(d.getMaster().getName()): break
            if HOLD.search(d.getName()): n += 1
            ins = [t for t in d.getITerms() if t.isInputSignal()]
            if len(ins) != 1 or ins[0].getNet() is None: break
            net = ins[0].getNet()
        total += n; pins += n > 0
    print(f"{inst.getName():40s} hold buffers {total:4d} on {pins} pins")
