# Copy of a database in which one shared tie net takes a load from the far side of the core
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def tie_net(inst):
    net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
    return net if net is not None and not net.getBTerms() else None


ties = sorted((inst for inst in block.getInsts()
               if inst.getMaster().getName() == "sg13g2_tiehi" and not inst.getName().startswith("spare_")
               and tie_net(inst) is not None), key=lambda inst: inst.getBBox().xMin())
if len(ties) < 2:
    sys.exit("far_load: fewer than two tiehi cells")
# The load comes from a shared net, so that the net it leaves keeps a load: from commit
# 5eb2247 the ties of SRAM pins, which lie furthest east, have one load each.
shared = [inst for inst in ties if sum(iterm.isInputSignal() for iterm in tie_net(inst).getITerms()) >= 2]
if not shared or shared[-1] is ties[0]:
    sys.exit("far_load: no shared tiehi net apart from the westmost")
near, far = tie_net(ties[0]), tie_net(shared[-1])
load = sorted((iterm for iterm in far.getITerms() if iterm.isInputSignal()),
              key=lambda iterm: iterm.getInst().getName())[0]
load.disconnect()
load.connect(near)
odb.write_db(database, target)
print(f"net {near.getName()}")
