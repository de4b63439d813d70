# Copy of a database in which one covered pin of the diode rule (flow/diode_rule.py) loses
# its protection: KIND 'sram' removes the diodes beside the first SRAM input that has one,
# 'gate' those beside the first gate that an SRAM drives, and 'tie' moves the tie of the
# first tied SRAM input that has no diode 60 um further off along its row.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../flow"))

import diode_rule
import odb

source, target, mode = sys.argv[1], sys.argv[2], sys.argv[3]
kind = {"sram": "SRAM input", "gate": "driven gate", "tie": "tied input"}[mode]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

for iterm, found_kind in diode_rule.required(block):
    if found_kind != kind:
        continue
    distance, protector = diode_rule.nearest(iterm, kind, dbu)
    if protector is None or distance > diode_rule.BESIDE_UM:
        continue
    if mode == "tie" and any(diode_rule.is_diode(other) for other in diode_rule.protectors(iterm, kind)):
        continue
    if mode == "tie":
        tie = protector.getInst()
        x, y = tie.getLocation()
        away = -60 * dbu if diode_rule.centre(protector)[0] < diode_rule.centre(iterm)[0] else 60 * dbu
        tie.setLocation(x + away, y)
    else:
        for other in diode_rule.protectors(iterm, kind):
            ox, oy = diode_rule.centre(other)
            px, py = diode_rule.centre(iterm)
            if (abs(ox - px) + abs(oy - py)) / dbu <= diode_rule.BESIDE_UM:
                odb.dbInst_destroy(other.getInst())
    odb.write_db(database, target)
    print(f"pin {diode_rule.pin_name(iterm)}")
    sys.exit(0)
sys.exit(f"remove_protection: no {kind} with a protector within {diode_rule.BESIDE_UM:.0f} um")
