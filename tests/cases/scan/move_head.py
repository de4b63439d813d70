"""Faulty copy of a placed database: the first flop of scan chain 0 moved 1,000 um east.

Run as: openroad -no_init -python -exit tests/cases/scan/move_head.py PLACED.odb FAULTY.odb
The scan end check must reject chain 0's scan_in end.
"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

net = block.findBTerm("scan_in[0]").getNet()
buffer = next(iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal())
head = next(iterm.getInst() for iterm in buffer.findITerm("X").getNet().getITerms()
            if iterm.getMTerm().getName() == "SCD")
x, y = head.getLocation()
head.setLocation(x + 1000 * dbu, y)
print(f"flop {head.getName()}")
odb.write_db(database, target)
