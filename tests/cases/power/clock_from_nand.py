"""Faulty copy of a routed database: the output net of one nand2 marked as a clock net.

Run as: openroad -no_init -python -exit tests/cases/power/clock_from_nand.py FINAL.odb FAULTY.odb
power_classes.py must reject the copy, since a clock net driven by a nand2 cannot be
classified.
"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

gates = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_nand2_")),
               key=lambda inst: inst.getName())
net = next((iterm.getNet() for inst in gates for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()), None)
if net is None:
    sys.exit("clock_from_nand: no nand2 with a connected output")

net.setSigType("CLOCK")
driver = next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())
name = driver.getName().replace("\\", "")
print(f"instance {name}")
odb.write_db(database, target)
