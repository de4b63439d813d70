# Floorplan of acq_engine: the released outline, two macro rows

import math
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, "flow")
from openroad_tcl import strict_tcl  # noqa: E402

build = os.environ["FLOW_BUILD"]
top = os.environ["DESIGN_TOP"]
openroad.set_thread_count(8)

# Netlist
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_LEFS"].split()]:
    tech.readLef(lef)
for lib in os.environ["SLOW_LIBS"].split():
    tech.readLiberty(lib)
design = Design(tech)
tcl = strict_tcl(design)
design.readVerilog(f"{build}/synth.v")
design.link(top)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# ABC's buffers go, so that repair_design buffers from placement instead
buffers = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_buf_")]
tcl("remove_buffers " + " ".join("{%s}" % name for name in buffers))

# One tie cell for each constant input, so that the area below counts them. Synthesis
# shares one, and every flop without a reset ties its RESET_B high.
tcl("repair_tie_fanout sg13g2_tielo/L_LO")
tcl("repair_tie_fanout sg13g2_tiehi/L_HI")

# Area, with each flop at the size of its scan twin
flop_pattern = re.compile(r"^sg13g2_(dfrbp|dfrbpq)_(\d)$")
cell_area = 0.0
scan_area = 0.0
macro_area = 0.0
tie_area = 0.0
flop_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
        continue
    cell_area += area
    if master.getName().startswith("sg13g2_tie"):
        tie_area += area
    scan_master = None
    if flop_pattern.match(master.getName()):
        scan_master = tech.getDB().findMaster(master.getName().replace("sg13g2_", "sg13g2_s", 1))
        if scan_master is None:
            sys.exit(f"floorplan: no scan twin for {master.getName()}")
        flop_count += 1
    if scan_master is not None:
        area = microns(scan_master.getWidth()) * microns(scan_master.getHeight())
    scan_area += area

# Outline
# The core holds cells (with scan) and macros at 52%. The die is 1.6:1 east-west, with a
# margin around the core for the pins. Width rounds to the site, height to the row.
utilization = 0.52
aspect = 1.6
site_width = 0.48
row_height = 3.78
margin_x = 21 * site_width
margin_y = 3 * row_height
core_area = (scan_area + macro_area) / utilization
# (aspect * h - 2 margin_x) (h - 2 margin_y) = core_area, solved for the die height h
linear = 2 * (margin_x + aspect * margin_y)
constant = 4 * margin_x * margin_y - core_area
die_height = (linear + math.sqrt(linear**2 - 4 * aspect * constant)) / (2 * aspect)
core_width = round((aspect * die_height - 2 * margin_x) / site_width) * site_width
core_height = round((die_height - 2 * margin_y) / row_height) * row_height
print(f"floorplan: cells at {100 * utilization:.0f}% would take a core of {core_width:.2f} x {core_height:.2f} um")

# The chip's floorplan keeps the outline of releases 1.1 and 1.2, which the lines above gave
# for their netlists, so the netlist no longer sizes it.
core_width = 2868.48
core_height = 1784.16
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y

# Macros, found by master and instance path
wide_master = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
code_master = "RM_IHPSG13_1P_512x32_c2_bm_bist"
wide = tech.getDB().findMaster(wide_master)
code = tech.getDB().findMaster(code_master)
wide_width = microns(wide.getWidth())
wide_height = microns(wide.getHeight())
code_width = microns(code.getWidth())
code_height = microns(code.getHeight())


# SB0 to SB4 take the index in their sample buffer path, BANK0 and BANK1 that of their unit
def index_in_path(name):
    numbers = re.findall(r"\d+", name)
    if not numbers:
        sys.exit(f"floorplan: no index in the path of {name}")
    return int(numbers[-1])


macros = {}
for inst in block.getInsts():
    name = inst.getName()
    if inst.getMaster().getName() == code_master:
        key = "CODE"
    elif inst.getMaster().getName() == wide_master:
        if re.search(r"buffer", name, re.IGNORECASE):
            key = f"SB{index_in_path(name)}"
        elif re.search(r"comb|bank|unit", name, re.IGNORECASE):
            key = f"BANK{index_in_path(name)}"
        else:
            sys.exit(f"floorplan: {name} is neither in the sample buffer nor in a combiner")
    else:
        continue
    if key in macros:
        sys.exit(f"floorplan: {name} and {macros[key].getName()} both map to {key}")
    macros[key] = inst
expected = {"SB0", "SB1", "SB2", "SB3", "SB4", "CODE", "BANK0", "BANK1"}
if set(macros) != expected:
    sys.exit(f"floorplan: found macros {sorted(macros)}, expected {sorted(expected)}")

# Fit of both rows
# Neighbours stand one gap apart, which keeps their edge metal and wells clear of each
# other. It is 3.36 um, seven sites, which leaves over 1.8 um of p-well between their
# n-wells (NW.b1). The short edges have no pins, so nothing wider is needed.
gap = 3.36
channel_minimum = 20.16
south_row = 4 * wide_width + 3 * gap
north_row = 3 * wide_width + code_width + 3 * gap
band_height = core_height - 2 * wide_height
print(f"floorplan: cells {cell_area:.0f} um2, with scan {scan_area:.0f} um2 ({flop_count} flops), macros {macro_area:.0f} um2")
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
print(f"floorplan: south row {south_row:.2f} um, north row {north_row:.2f} um, logic band {band_height:.2f} um tall")
if core_width < south_row + channel_minimum - gap:
    sys.exit(f"floorplan: the south row needs {south_row + channel_minimum - gap:.2f} um and the core is {core_width:.2f} um wide")
band_density = scan_area / (band_height * core_width)
if band_density > 0.6:
    sys.exit(f"floorplan: the cells would fill {100 * band_density:.0f}% of the logic band")

tcl(
    f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin_x} {margin_y} {margin_x + core_width} {margin_y + core_height}}}"
)

# Tracks
# The platform's own tracks miss the cells' grid, so Metal1 to Metal5 share one grid.
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1")
tcl("make_tracks TopMetal2")

# Macro rows
# South row SB0 SB1 SB2, channel, BANK0, mirrored so that the pins face north.
# North row SB3 SB4, AHB channel, CODE BANK1, unmirrored with the pins facing south.
core = block.getCoreArea()
west = microns(core.xMin())
east = microns(core.xMax())
south = microns(core.yMin())
north = microns(core.yMax())
places = {
    "SB0": (west, south, "MX"),
    "SB1": (west + wide_width + gap, south, "MX"),
    "SB2": (west + 2 * (wide_width + gap), south, "MX"),
    "BANK0": (east - wide_width, south, "MX"),
    "SB3": (west, north - wide_height, "R0"),
    "SB4": (west + wide_width + gap, north - wide_height, "R0"),
    "BANK1": (east - wide_width, north - wide_height, "R0"),
    "CODE": (east - wide_width - gap - code_width, north - code_height, "R0"),
}
for key, (x, y, orient) in places.items():
    inst = macros[key]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(math.floor(x / site_width + 1e-6) * site_width), to_dbu(y))
    inst.setPlacementStatus("FIRM")

# Halos
# 10 um on the pin edge for the pins' escape, and 2.4 um (five sites) on the short edges.
# The SRAMs' n-well reaches their edge, and NW.b1 wants 1.8 um of p-well between it and
# a cell's n-well. Half a gap (1.68 um) gave 102 markers on run 6. A halo is kept in the
# master's frame as a normalized box, so it cannot be larger at the bottom than at the
# top: the far edge gets the same 10 um, which falls outside the core.
pin_halo = 10.08
well_halo = 2.4
for inst in macros.values():
    odb.dbBox_create(inst, to_dbu(well_halo), to_dbu(pin_halo), to_dbu(well_halo), to_dbu(pin_halo))

# Rows under macros and halos
tcl(f"cut_rows -halo_width_x {well_halo} -halo_width_y {pin_halo}")

# Placement blockage
# The south channel is a deep pocket far from every pin, so no logic goes there.
south_channel = (places["SB2"][0] + wide_width + well_halo, south, places["BANK0"][0] - well_halo, south + wide_height + pin_halo)
odb.dbBlockage_create(block, *[to_dbu(value) for value in south_channel])

# Measured figures
core_um2 = microns(core.dx()) * microns(core.dy())
print(f"floorplan: utilization {100 * (scan_area + macro_area) / core_um2:.2f}% with scan flops, "
      f"{100 * (cell_area + macro_area) / core_um2:.2f}% as synthesized")
# Placement shares the tie cells, up to eight loads to one
shared_area = scan_area - tie_area * 7 / 8
print(f"floorplan: utilization {100 * (shared_area + macro_area) / core_um2:.2f}% with scan flops and the "
      f"{tie_area:.0f} um2 of tie cells shared eight to a cell")
south_channel_width = microns(macros["BANK0"].getBBox().xMin() - macros["SB2"].getBBox().xMax())
ahb_channel_width = microns(macros["CODE"].getBBox().xMin() - macros["SB4"].getBBox().xMax())
print(f"floorplan: south channel {south_channel_width:.2f} um, AHB channel {ahb_channel_width:.2f} um")
for key in sorted(macros):
    box = macros[key].getBBox()
    print(f"floorplan: {key:6s} {macros[key].getName()} at ({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f}) {macros[key].getOrient()}")

design.writeDb(f"{build}/floorplan.odb")
