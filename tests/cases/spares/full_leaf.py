# Copy of a database with a tree in which one clock leaf of seven registers takes an eighth
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

leaves = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    net = inst.findITerm("CLK").getNet()
    if net is not None:
        leaves.setdefault(net.getName(), (net, []))[1].append(inst)
full = sorted(name for name, (net, members) in leaves.items()
              if sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
                     and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")) == 7)
donors = sorted(name for name, (net, members) in leaves.items() if name not in full and len(members) > 1)
if not full or not donors:
    sys.exit("full_leaf: no leaf of seven loads, or no other leaf to take a register from")
net = leaves[full[0]][0]
mover = sorted(leaves[donors[0]][1], key=lambda inst: inst.getName())[0]
clock = mover.findITerm("CLK")
clock.disconnect()
clock.connect(net)
odb.write_db(database, target)
print(f"net {net.getName()}")
