# Pin placement of acq_engine, by interface and edge

import os
import sys

import openroad
from openroad import Design, Tech

sys.path.insert(0, "flow")
from openroad_tcl import strict_tcl  # noqa: E402

build = os.environ["FLOW_BUILD"]
openroad.set_thread_count(8)

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
design.readDb(f"{build}/floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def place(names, layer, edge, start, step):
    # West and east pins run north from start, north pins run east
    die = block.getDieArea()
    for index, name in enumerate(names):
        if block.findBTerm(name) is None:
            sys.exit(f"pins: no port {name}")
        along = start + index * step
        if edge == "west":
            x, y, size = microns(die.xMin()), along, "1.0 0.2"
        elif edge == "east":
            x, y, size = microns(die.xMax()), along, "1.0 0.2"
        else:
            x, y, size = along, microns(die.yMax()), "0.2 1.0"
        tcl(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size}}} -force_to_die_boundary -placed_status"
        )


# Macro rows, from the floorplan
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
south_row = [inst for inst in macros if inst.getOrient() == "MX"]
north_row = sorted((inst for inst in macros if inst.getOrient() == "R0"), key=lambda inst: inst.getBBox().xMin())
halo = 10.08
band_bottom = max(microns(inst.getBBox().yMax()) for inst in south_row) + halo
band_top = min(microns(inst.getBBox().yMin()) for inst in north_row) - halo

# West edge, south end: core clock and reset just above SB0, then the test ports
# Pins on Metal3 stand six tracks (2.52 um) apart.
step = 2.52
test_pins = ["clk_core", "rst_core_n", "test_mode", "scan_en", *bus("scan_in", 10), *bus("scan_out", 10)]
place(test_pins, "Metal3", "west", band_bottom + step, step)

# West edge, under SB3 and SB4: RF front end
front_end_pins = ["clk_sample", "rst_sample_n", *bus("rf_i", 2), *bus("rf_q", 2), "rf_mark"]
front_end_start = (band_bottom + band_top) / 2 + (band_top - band_bottom) / 4
place(front_end_pins, "Metal3", "west", front_end_start, step)

# East edge, between the combiners: result port
result_pins = ["res_valid", "res_ready", *bus("res_data", 48)]
result_start = (band_bottom + band_top) / 2 - len(result_pins) * step / 2
place(result_pins, "Metal3", "east", result_start, step)

# North edge, over the AHB channel: AHB-Lite and interrupt
gaps = [(north_row[index + 1].getBBox().xMin() - north_row[index].getBBox().xMax(), index) for index in range(len(north_row) - 1)]
width, index = max(gaps)
channel_west = microns(north_row[index].getBBox().xMax())
channel_east = microns(north_row[index + 1].getBBox().xMin())
ahb_pins = [
    "clk_ahb", "rst_ahb_n", "ahb_hsel", *bus("ahb_htrans", 2), "ahb_hwrite", *bus("ahb_hsize", 3),
    *bus("ahb_hburst", 3), *bus("ahb_hprot", 4), "ahb_hmastlock", "ahb_hready", *bus("ahb_haddr", 12),
    *bus("ahb_hwdata", 32), *bus("ahb_hrdata", 32), "ahb_hreadyout", "ahb_hresp", "irq",
]
# Metal2 pins at a whole number of 0.48 um tracks, spread over the channel
ahb_step = int((channel_east - channel_west) / (len(ahb_pins) + 1) / 0.48) * 0.48
ahb_start = round(((channel_west + channel_east) / 2 - (len(ahb_pins) - 1) * ahb_step / 2) / 0.48) * 0.48
place(ahb_pins, "Metal2", "north", ahb_start, ahb_step)

# Clock ports on the trunk layers
# Trunk nets stay on Metal4 and Metal5, so each clock port is moved, in place, to the
# upper layer of its own direction.
for name, layer in (("clk_core", "Metal5"), ("clk_sample", "Metal5"), ("clk_ahb", "Metal4")):
    box = block.findBTerm(name).getBPins()[0].getBoxes()[0]
    edge = "north" if layer == "Metal4" else "west"
    along = microns((box.xMin() + box.xMax()) / 2) if edge == "north" else microns((box.yMin() + box.yMax()) / 2)
    place([name], layer, edge, along, 0)

# Every signal port placed
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"pins: not placed: {' '.join(unplaced)}")
print(f"pins: band {band_bottom:.2f} to {band_top:.2f} um, AHB channel {channel_west:.2f} to {channel_east:.2f} um, "
      f"AHB pin step {ahb_step:.2f} um")

design.writeDb(f"{build}/pins.odb")
