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

# chain 0's first flop, behind the pin's buffer and any repair buffers or delay cells
net = block.findBTerm("scan_in[0]").getNet()
head = None
for _ in range(64):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    scan_pins = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
    if scan_pins:
        head = scan_pins[0].getInst()
        break
    cells = [iterm.getInst() for iterm in loads if iterm.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))]
    if len(cells) != 1:
        break
    net = next(iterm.getNet() for iterm in cells[0].getITerms() if iterm.isOutputSignal())
if head is None:
    sys.exit("move_head: no flop found behind scan_in[0]")
x, y = head.getLocation()
head.setLocation(x + 1000 * dbu, y)
print(f"flop {head.getName()}")
odb.write_db(database, target)
