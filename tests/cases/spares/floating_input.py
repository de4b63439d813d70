# A copy of a database with one input of a spare NAND2 cut from its tie net

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

gates = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_") and "_nand2_" in inst.getName()),
               key=lambda inst: inst.getName())
if not gates:
    sys.exit(f"floating_input: no spare NAND2 in {source}")
gate = gates[len(gates) // 2]

# The pin of a dont_touch cell cannot be disconnected, so the flag is lifted around it
gate.setDoNotTouch(False)
gate.findITerm("B").disconnect()
gate.setDoNotTouch(True)
odb.write_db(db, target)
print(f"pin {gate.getName()}/B")
