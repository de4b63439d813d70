# Copy of a placed database in which one working flop has its clock pin tied low, as a spare flop's is
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

flops = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("sg13g2_sdf") and not inst.getName().startswith("spare_")),
               key=lambda inst: inst.getName())
spare_low = next((inst.findITerm("L_LO").getNet() for inst in block.getInsts()
                  if inst.getName().startswith("spare_") and inst.getMaster().getName() == "sg13g2_tielo"), None)
if not flops or spare_low is None:
    sys.exit("unclocked_flop: no working flop or no spare tielo in the database")
clock = flops[0].findITerm("CLK")
clock.disconnect()
clock.connect(spare_low)
odb.write_db(database, target)
print(f"flop {flops[0].getName().replace(chr(92), '')}")
