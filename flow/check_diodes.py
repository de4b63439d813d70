# Own check of the diode rule at the SRAMs' edges (flow/diode_rule.py) on a database

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import diode_rule
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
if not os.path.isfile(arguments.db) or odb.read_db(database, arguments.db) is None or database.getChip() is None:
    sys.exit(f"check_diodes: FAIL, cannot read {arguments.db}")
block = database.getChip().getBlock()
if database.findMaster(diode_rule.DIODE) is None:
    sys.exit(f"check_diodes: FAIL, no master {diode_rule.DIODE} in {arguments.db}")

rows = diode_rule.audit(block)
diode_rule.write_listing(arguments.report, rows, f"distance from each covered pin to its diode (or tie, for a tied input), {arguments.db}")
counts = {}
for iterm, kind, distance in rows:
    counts[kind] = counts.get(kind, 0) + 1
# A database without SRAM inputs or the gates they drive is not this design: nothing was checked
for kind in ("SRAM input", "tied input", "driven gate"):
    if not counts.get(kind):
        sys.exit(f"check_diodes: FAIL, no {kind} found in {arguments.db}")
misses = diode_rule.misses(rows)
for iterm, kind, distance in misses:
    shown = f"{distance:.2f} um" if distance is not None else "none on the net"
    print(f"check_diodes: {kind} {diode_rule.pin_name(iterm)} on {iterm.getNet().getName()}: nearest {shown}")
worst = max(distance for iterm, kind, distance in rows if distance is not None) if len(misses) < len(rows) else None
summary = ", ".join(f"{counts[kind]} {kind}s" for kind in ("SRAM input", "tied input", "driven gate"))
worst_text = f"{worst:.2f} um" if worst is not None else "none"
if misses:
    print(f"check_diodes: FAIL, {len(misses)} of {len(rows)} covered pins ({summary}) without a diode "
          f"within {diode_rule.BESIDE_UM:.0f} um")
    sys.exit(1)
print(f"check_diodes: PASS, {len(rows)} covered pins ({summary}), each with a diode or its tie within "
      f"{diode_rule.BESIDE_UM:.0f} um, worst {worst_text}")
