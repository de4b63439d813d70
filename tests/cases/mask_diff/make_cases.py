"""Writes the planted cases of eco/mask_diff.py into a build folder.

A small block of kit standard cells, vias and routing is written as base.gds, then once
more for each case with one change planted. Run as: $PYTHON_EXE make_cases.py OUT_DIR
"""

import os
import struct
import sys

import klayout.db as kdb

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
TOP = "acq_engine"

# Layers, as in the kit's sg13g2.lyp
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_PIN = (10, 2)
METAL2_TEXT = (10, 25)
VIA2 = (29, 0)
METAL3 = (30, 0)

ROW_HEIGHT = 3.78
SITE = 0.48
ROWS = (
    ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_nand2_1"),
    ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_nand2_1"),
    ("sg13g2_nand2_1", "sg13g2_buf_1", "sg13g2_inv_1"),
    ("sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_nand2_1"),
)
FIELD = (300, 400)
TRACKS = (1.2, 3.12, 5.04, 6.96, 8.88)
STRAP_Y = 7.3


def via_cell(layout, name, lower, cut, upper):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*lower)).insert(kdb.DBox(-0.15, -0.1, 0.15, 0.1))
    cell.shapes(layout.layer(*cut)).insert(kdb.DBox(-0.095, -0.095, 0.095, 0.095))
    cell.shapes(layout.layer(*upper)).insert(kdb.DBox(-0.1, -0.15, 0.1, 0.15))
    return cell


def build():
    kit = kdb.Layout()
    kit.read(KIT_GDS)
    top = kit.create_cell(TOP)

    # rows, odd ones flipped, and a filler array after the first
    for row, names in enumerate(ROWS):
        x = 0.0
        y = row * ROW_HEIGHT
        for name in names:
            cell = kit.cell(name)
            if row % 2:
                trans = kdb.DTrans(kdb.DTrans.M0, x, y + ROW_HEIGHT)
            else:
                trans = kdb.DTrans(x, y)
            top.insert(kdb.DCellInstArray(cell.cell_index(), trans))
            x += cell.dbbox(kit.layer(189, 4)).width()
    filler = kit.cell("sg13g2_fill_1")
    top.insert(kdb.DCellInstArray(filler.cell_index(), kdb.DTrans(11.04, 0), kdb.DVector(SITE, 0), kdb.DVector(0, ROW_HEIGHT), 5, 1))

    # a filler field of 120,000 placements in one array record, enough to take a change
    # in its cell past the flat look
    field = kit.cell("sg13g2_fill_2")
    pitch = kdb.DVector(2 * SITE, 0), kdb.DVector(0, ROW_HEIGHT)
    top.insert(kdb.DCellInstArray(field.cell_index(), kdb.DTrans(20.16, 0), pitch[0], pitch[1], FIELD[0], FIELD[1]))

    # vertical Metal2, a Metal3 strap and path, vias where they meet
    via1 = via_cell(kit, "VIA_Via1_XY", METAL1, VIA1, METAL2)
    via2 = via_cell(kit, "VIA_Via2_YX", METAL2, VIA2, METAL3)
    metal2, metal3 = kit.layer(*METAL2), kit.layer(*METAL3)
    height = len(ROWS) * ROW_HEIGHT
    for index, x in enumerate(TRACKS):
        top.shapes(metal2).insert(kdb.DBox(x - 0.1, 1.0, x + 0.1, height + 0.5))
        top.insert(kdb.DCellInstArray(via1.cell_index(), kdb.DTrans(x, 1.0 + 0.15)))
        top.insert(kdb.DCellInstArray(via2.cell_index(), kdb.DTrans(x, STRAP_Y)))
        top.shapes(kit.layer(*METAL2_PIN)).insert(kdb.DBox(x - 0.1, height + 0.1, x + 0.1, height + 0.5))
        top.shapes(kit.layer(*METAL2_TEXT)).insert(kdb.DText(f"din[{index}]", kdb.DTrans(x, height + 0.3)))
    top.shapes(metal3).insert(kdb.DBox(TRACKS[0] - 0.15, STRAP_Y - 0.1, TRACKS[-1] + 0.15, STRAP_Y + 0.1))
    top.shapes(metal3).insert(kdb.DPath([kdb.DPoint(TRACKS[0], 11.0), kdb.DPoint(TRACKS[2], 11.0), kdb.DPoint(TRACKS[2], 12.5)], 0.2))

    # keep only what the top uses
    layout = kdb.Layout()
    layout.dbu = kit.dbu
    layout.create_cell(TOP).copy_tree(top)
    return layout


def top_instances(layout, name):
    return [instance for instance in layout.top_cell().each_inst() if instance.cell.name == name]


def shape_at(cell, layer, x, y):
    point = kdb.DPoint(x, y)
    for shape in cell.shapes(layer).each():
        if shape.dbbox().contains(point):
            return shape
    raise LookupError(f"no shape at {x}, {y}")


# planted changes

def metal2_moved(layout):
    top = layout.top_cell()
    shape_at(top, layout.layer(*METAL2), TRACKS[1], 5.0).transform(kdb.DTrans(0.2, 0))


def via1_added(layout):
    layout.top_cell().shapes(layout.layer(*VIA1)).insert(kdb.DBox(TRACKS[3] - 0.095, 9.5, TRACKS[3] + 0.095, 9.69))


def instance_moved(layout):
    top_instances(layout, "sg13g2_nand2_1")[0].transform(kdb.DTrans(SITE, 0))


def instance_added(layout):
    buffer = layout.cell("sg13g2_buf_1")
    layout.top_cell().insert(kdb.DCellInstArray(buffer.cell_index(), kdb.DTrans(9.6, 2 * ROW_HEIGHT)))


def cell_changed(layout):
    inverter = layout.cell("sg13g2_inv_1")
    shape_at(inverter, layout.layer(*METAL1), 0.47, 1.68).transform(kdb.DTrans(0, 0.01))


def text_moved(layout):
    top = layout.top_cell()
    shape_at(top, layout.layer(*METAL2_TEXT), TRACKS[2], len(ROWS) * ROW_HEIGHT + 0.3).transform(kdb.DTrans(0, 0.1))


def via_flattened(layout):
    top = layout.top_cell()
    instance = top_instances(layout, "VIA_Via1_XY")[0]
    for index in layout.layer_indexes():
        for shape in instance.cell.shapes(index).each():
            top.shapes(index).insert(shape, instance.cplx_trans)
    instance.delete()


def shape_split(layout):
    top = layout.top_cell()
    shape = shape_at(top, layout.layer(*METAL3), TRACKS[0], STRAP_Y)
    box = shape.dbox
    middle = TRACKS[2]
    shape.delete()
    top.shapes(layout.layer(*METAL3)).insert(kdb.DBox(box.left, box.bottom, middle, box.top))
    top.shapes(layout.layer(*METAL3)).insert(kdb.DBox(middle, box.bottom, box.right, box.top))


def field_changed(layout):
    field = layout.cell("sg13g2_fill_2")
    shape_at(field, layout.layer(*METAL1), 0.48, 0.0).transform(kdb.DTrans(0, 0.01))


def layer_added(layout):
    filler = layout.layer(METAL2[0], 22)
    layout.top_cell().shapes(filler).insert(kdb.DBox(10.0, 12.0, 11.0, 13.0))


def cell_renamed(layout):
    layout.cell("VIA_Via2_YX").name = "VIA_Via2_YX_1"


CHANGES = (metal2_moved, via1_added, instance_moved, instance_added, cell_changed, text_moved, via_flattened, shape_split,
           layer_added, cell_renamed, field_changed)


# stream files

def restamp(path, year):
    """Sets the year of every BGNLIB and BGNSTR date, as a later streaming would."""
    data = bytearray(open(path, "rb").read())
    offset = 0
    stamped = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if record in (0x0102, 0x0502):
            for field in (offset + 4, offset + 16):
                struct.pack_into(">h", data, field, year)
            stamped += 1
        offset += length
    if not stamped:
        raise RuntimeError(f"no dates found in {path}")
    open(path, "wb").write(bytes(data))


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    base = os.path.join(out, "base.gds")
    build().write(base)

    same = os.path.join(out, "same.gds")
    build().write(same)
    restamp(same, 2001)

    for change in CHANGES:
        layout = build()
        change(layout)
        layout.write(os.path.join(out, f"{change.__name__}.gds"))

    data = open(base, "rb").read()
    open(os.path.join(out, "truncated.gds"), "wb").write(data[:len(data) // 2])
    print(f"mask_diff cases written to {out}")


if __name__ == "__main__":
    main()
