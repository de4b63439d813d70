# Antenna diodes at the SRAMs' edges, on the global routes ahead of detailed routing
#
# Every SRAM input and every gate that an SRAM output drives gets an sg13g2_antennanp
# beside it (flow/diode_rule.py), unless a diode of the net already lies there. Only the
# new diodes are placed, each at the free row position nearest to its pin, or where no
# free one lies close enough, at a site that pushing the cells of its row aside by the
# diode's width frees. The global routes of the nets with a new diode or a pushed cell are
# made again. The detailed
# router then joins each diode to its pin with the rest of the net. The reason is in
# flow/README.rst, Antenna diodes at SRAM edges.

import os
import sys

sys.path.insert(0, "flow")

import diode_rule
from openroad_tcl import strict_tcl
import odb
from openroad import Design, Tech

# The diode's cell centre may lie a little off its pin's centre
MARGIN_UM = 2.0

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
tcl("set stage_input groute.odb; source flow/route_load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
build = os.environ["FLOW_BUILD"]
reports = f"{build}/reports"

master = block.getDataBase().findMaster(diode_rule.DIODE)
if master is None:
    raise SystemExit(f"place_diodes: no master {diode_rule.DIODE}")

before = diode_rule.audit(block)
wanted = [(iterm, kind) for iterm, kind, distance in diode_rule.misses(before)]
counts = {}
for iterm, kind, distance in before:
    counts[kind] = counts.get(kind, 0) + 1
print("place_diodes: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(counts.items()))
      + f", {len(wanted)} without a diode beside them")

tcl("estimate_parasitics -global_routing")
tcl("global_route -start_incremental")
spots = diode_rule.Spots(block, master)
reach = diode_rule.BESIDE_UM - MARGIN_UM
placed = []
moved = set()
# A pushed tie can leave the reach of its own pin, so the rule is read again after each
# round and the pins it then misses get a diode in the next
for round_index in range(3):
    for iterm, kind in wanted:
        anchor = diode_rule.centre(iterm)
        spot = spots.nearest(anchor, reach)
        if spot is None:
            spot = spots.make_room(anchor, reach)
            if spot is None:
                raise SystemExit(f"place_diodes: no site within {reach:.0f} um of {diode_rule.pin_name(iterm)}, "
                                 "free or freed by pushing cells along a row")
            distance, x, y, orient, pushed = spot
            moved.update(inst.getName() for inst in pushed)
        else:
            score, x, y, orient, extra = spot
        diode = odb.dbInst_create(block, master, f"edge_diode_{len(placed)}")
        diode.setOrient(orient)
        diode.setLocation(x, y)
        diode.setPlacementStatus("PLACED")
        diode.findITerm("A").connect(iterm.getNet())
        spots.take((x, y, x + spots.width, y + spots.height), diode)
        placed.append(diode)
    wanted = [(iterm, kind) for iterm, kind, distance in diode_rule.misses(diode_rule.audit(block))]
    print(f"place_diodes: round {round_index + 1}, {len(placed)} diodes placed so far, {len(wanted)} pins left")
    if not wanted:
        break
print(f"place_diodes: {len(placed)} diodes placed, {len(moved)} cells pushed along their rows by up to "
      f"{spots.width / dbu:.2f} um to make room")
tcl("global_connect")
tcl("check_placement -verbose")
tcl("global_route -end_incremental")

# Trunks that the incremental route moved go back to Metal4 and Metal5
trunks_moved = tcl("llength [trunks_off_layers]")
print(f"place_diodes: {trunks_moved} trunk nets routed again")
tcl("route_trunks [trunks_off_layers]")
if tcl("llength [trunks_off_layers]") != "0":
    raise SystemExit("place_diodes: trunk nets still have guides off Metal4 and Metal5")

after = diode_rule.audit(block)
diode_rule.write_listing(f"{reports}/place_diodes.txt", after,
                         "distance from each covered pin to its diode (or tie, for a tied input), global routes")
left = diode_rule.misses(after)
worst = max((distance for iterm, kind, distance in after if distance is not None), default=0.0)
print(f"place_diodes: {len(placed)} diodes placed, worst pin {worst:.2f} um from its diode or tie")
if left:
    iterm, kind, distance = left[0]
    raise SystemExit(f"place_diodes: {len(left)} pins without a diode within {diode_rule.BESIDE_UM:.0f} um, "
                     f"first {diode_rule.pin_name(iterm)}")

tcl("estimate_parasitics -global_routing")
tcl("report_worst_slack -min")
tcl("report_worst_slack -max")
tcl(f"write_db {build}/groute_diodes.odb")
