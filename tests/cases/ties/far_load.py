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
near, far = tie_net(ties[0]), tie_net(ties[-1])
load = sorted((iterm for iterm in far.getITerms() if iterm.isInputSignal()),
              key=lambda iterm: iterm.getInst().getName())[0]
load.disconnect()
load.connect(near)
odb.write_db(database, target)
print(f"net {near.getName()}")
