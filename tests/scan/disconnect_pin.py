# Bad input for the scan checks: a database with one pin taken off its net
# (openroad -python -exit disconnect_pin.py IN.odb OUT.odb INSTANCE/PIN)
import sys

import odb

source, target, pin_path = sys.argv[1:4]
instance_name, pin_name = pin_path.rsplit("/", 1)

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
matches = [inst for inst in block.getInsts() if inst.getName().replace("\\", "") == instance_name]
inst = matches[0] if matches else None
if inst is None:
    print(f"disconnect_pin: no instance {instance_name}")
    sys.exit(1)
term = inst.findITerm(pin_name)
if term is None or term.getNet() is None:
    print(f"disconnect_pin: {pin_path} is not connected")
    sys.exit(1)
net = term.getNet().getName()
term.disconnect()
odb.write_db(db, target)
print(f"disconnect_pin: {pin_path} taken off {net}, wrote {target}")
