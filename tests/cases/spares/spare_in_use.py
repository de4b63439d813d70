# A copy of a database in which the first spare gate of a table already has one input on a design net

import math
import sys

import odb

source, target, table = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# First gate of the table
header = None
gate = None
with open(table) as handle:
    for line in handle:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        inst = block.findInst(row.get("instance", ""))
        if inst is not None and not inst.getMaster().isSequential():
            gate = inst
            break
if gate is None:
    sys.exit(f"spare_in_use: no gate of {table} found in {source}")

# Q net of the nearest register
box = gate.getBBox()
x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
registers = []
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or not inst.getMaster().isSequential() or inst.getMaster().isBlock():
        continue
    output = inst.findITerm("Q")
    if output is None or output.getNet() is None:
        continue
    other = inst.getBBox()
    registers.append((math.hypot((other.xMin() + other.xMax()) / 2 - x, (other.yMin() + other.yMax()) / 2 - y),
                      output.getNet().getName()))
net = block.findNet(min(registers)[1])

pin = sorted(iterm.getMTerm().getName() for iterm in gate.getITerms() if iterm.isInputSignal())[0]
gate.setDoNotTouch(False)
gate.findITerm(pin).disconnect()
gate.findITerm(pin).connect(net)
gate.setDoNotTouch(True)
odb.write_db(db, target)
print(f"pin {gate.getName()}/{pin} on {net.getName()}")
