# A copy of a database with the spares of a table wired as it says, and one input of an unused
# spare in the cluster of the table's first spare cut from its tie net

import re
import sys

import odb

source, target, table = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Rows of the table
header = None
rows = []
with open(table) as handle:
    for line in handle:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
        else:
            rows.append(dict(zip(header, fields)))
if not rows:
    sys.exit(f"used_floating: no rows in {table}")

# The fix, as a metal-only ECO would make it
for row in rows:
    inst = block.findInst(row["instance"])
    if inst is None:
        sys.exit(f"used_floating: no instance {row['instance']} in {source}")
    inst.setDoNotTouch(False)
    for token in row["pins"].split():
        pin, name = token.split("=", 1)
        net = block.findNet(name)
        if net is None and name.startswith("eco_"):
            net = odb.dbNet_create(block, name)
        if net is None:
            sys.exit(f"used_floating: no net {name} in {source}")
        iterm = inst.findITerm(pin)
        iterm.disconnect()
        iterm.connect(net)

# An unused spare beside the used ones
cluster = re.match(r"spare_c\d{3}_", rows[0]["instance"]).group(0)
used = {row["instance"] for row in rows}
candidates = sorted(inst.getName() for inst in block.getInsts()
                    if inst.getName().startswith(cluster) and inst.getName() not in used
                    and not inst.getMaster().getName().startswith("sg13g2_tie"))
if not candidates:
    sys.exit(f"used_floating: every spare of {cluster} is used")
spare = block.findInst(candidates[0])
pin = sorted(iterm.getMTerm().getName() for iterm in spare.getITerms() if iterm.isInputSignal())[0]

# The pin of a dont_touch cell cannot be disconnected, so the flag is lifted around it
touch = spare.isDoNotTouch()
spare.setDoNotTouch(False)
spare.findITerm(pin).disconnect()
spare.setDoNotTouch(touch)
odb.write_db(db, target)
print(f"pin {spare.getName()}/{pin}")
