# A copy of a placed database with two faults that the footprint check must report:
# res_valid one track (0.42 um) north along the east edge, and the top row of the core removed.
#
#   openroad -no_init -python -exit tests/cases/footprint/edit_database.py build/flow/place.odb build/flow/cases/footprint.odb

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Pin
bterm = block.findBTerm("res_valid")
box = bterm.getBPins()[0].getBoxes()[0]
x = box.xMax() / dbu
y = (box.yMin() + box.yMax()) / 2 / dbu + 0.42
design.evalTclString(
    f"place_pin -pin_name res_valid -layer {box.getTechLayer().getName()} -location {{{x:.3f} {y:.3f}}} "
    f"-pin_size {{1.0 0.2}} -force_to_die_boundary -placed_status"
)

# Row
row = max(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
origin = row.getOrigin()
print(f"row {row.getSite().getName()} at ({origin[0] / dbu:g}, {origin[1] / dbu:g})")
odb.dbRow_destroy(row)

design.writeDb(target)
print(f"edit_database: res_valid moved to y {y:.3f} um, one row removed, in {target}")
