# Detailed routing of the clock trunks alone, on Metal4 and Metal5 down to their pins

import os
import sys

sys.path.insert(0, "flow")

import held_wires
from openroad_tcl import strict_tcl
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
tcl("set stage_input groute_diodes.odb; source flow/route_load.tcl")
block = design.getBlock()
build = os.environ["FLOW_BUILD"]
reports = f"{build}/reports"

# Trunks first, every other net set aside
# With the other nets in its way the router reached trunk pins along Metal2 and Metal3
# (461 segments on run 8), and even alone it still took those layers for short hops
# (413), since the guides bind nothing. Routed alone with Metal4 as the lowest routing
# layer, a trunk can only drop to a pin by a via stack.
tcl("cut_trunk_guides")
trunks = held_wires.trunk_nets(block, tcl("set ::grade_trunk_rule"))
names = {net.getName() for net in trunks}
guides = held_wires.set_aside_guides((net for net in block.getNets() if net.getName() not in names),
                                     f"{build}/trunks_other_guides.txt")
print(f"droute_trunks: {len(trunks)} trunk nets, {guides} guides of the other nets set aside")
tcl("set_routing_layers -signal Metal4-Metal5")
drc_report = f"{reports}/droute_trunks_drc.rpt"
drc = f"-output_drc {drc_report} -droute_end_iter 64 -verbose 1"
tcl(f"detailed_route {drc}")
held_wires.check_routed(block, drc_report, trunks)

# Diodes where a trunk breaks an antenna rule, before the other nets are routed
rounds = 0
while int(tcl("check_antennas")) and rounds < 3:
    tcl("repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20")
    tcl("global_connect")
    tcl(f"detailed_route {drc}")
    held_wires.check_routed(block, drc_report, trunks)
    rounds += 1
print(f"droute_trunks: {rounds} antenna rounds")
tcl(f"check_antennas -report_file {reports}/droute_trunks_antennas.rpt")
tcl("set_routing_layers -signal Metal2-Metal5")

tcl(f"write_db {build}/trunks.odb")
tcl(f"write_def {build}/trunks.def")
