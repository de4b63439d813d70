"""Layer by layer comparison of two GDS streams of one block, for the masks of an ECO.

Run as: $PYTHON_EXE eco/mask_diff.py --before A.gds --after B.gds --top acq_engine --report OUT.txt
            [--expect-only Metal1,Via1,Metal2,Via2,Metal3]
"""

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
ROUTING_LAYERS = ("Metal", "Via", "TopMetal", "TopVia")
SHAPE_KINDS = ("polygon", "path", "box", "text", "edge", "edge_pair")
SHOWN = 20

# A layer with more changed outlines than this, once placed in the top, is counted
# through the hierarchy only. A flat look at 200,000 windows takes about a minute.
WINDOW_LIMIT = 200000


class CompareError(Exception):
    pass


# Layer names

def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = (int(part) for part in source.split("@")[0].strip().split("/"))
        except ValueError:
            continue
        base, _, purpose = name.partition(".")
        names[(layer, datatype)] = (base, purpose)
    if not names:
        raise CompareError(f"no layers named in {path}")
    return names


class LayerNames:
    def __init__(self, names):
        self.names = names

    def label(self, spec):
        base, purpose = self.names.get(spec, (None, None))
        number = f"{spec[0]}/{spec[1]}"
        if base is None:
            return number
        if purpose == "drawing":
            return f"{base} {number}"
        return f"{base}.{purpose} {number}"

    def routing(self, spec):
        return self.names.get(spec, ("", ""))[0].startswith(ROUTING_LAYERS)

    def parse(self, text):
        """Layers named by a list such as Metal2 (every purpose), Metal2.pin or 10/0."""
        allowed = set()
        for token in (part.strip() for part in text.split(",")):
            if not token:
                continue
            if "/" in token:
                try:
                    layer, datatype = (int(part) for part in token.split("/"))
                except ValueError:
                    raise CompareError(f"--expect-only: {token} is not a layer/datatype pair")
                allowed.add((layer, datatype))
                continue
            base, _, purpose = token.partition(".")
            matched = {spec for spec, (name, kind) in self.names.items()
                       if name == base and (not purpose or kind == purpose)}
            if not matched:
                raise CompareError(f"--expect-only: {token} is not a layer of the kit")
            allowed |= matched
        return allowed


# One layout

class Side:
    def __init__(self, path, role, top_name):
        if not os.path.isfile(path):
            reason = "not a file" if os.path.exists(path) else "no such file"
            raise CompareError(f"cannot read the {role} layout {path}: {reason}")
        self.path = path
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            message = str(error).splitlines()[0] if str(error) else type(error).__name__
            raise CompareError(f"cannot read the {role} layout {path}: {message}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CompareError(f"the {role} layout {path} has no cell {top_name}")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.below_top = set(self.top.called_cells()) | {self.top.cell_index()}
        self.layer_cache = {}
        self.count_cache = {}

    def cell_layers(self, cell_index):
        """Layers on which the cell or a cell below it has a shape."""
        found = self.layer_cache.get(cell_index)
        if found is None:
            cell = self.layout.cell(cell_index)
            found = frozenset(spec for spec, index in self.layers.items() if not cell.bbox(index).empty())
            self.layer_cache[cell_index] = found
        return found

    def occurrence_count(self, cell_index):
        """How many times the cell is placed in the top cell."""
        if cell_index not in self.count_cache:
            if cell_index == self.top.cell_index():
                count = 1
            else:
                count = sum(parent.child_inst().cell_inst.size() * self.occurrence_count(parent.parent_cell_index())
                            for parent in self.layout.cell(cell_index).each_parent_inst()
                            if parent.parent_cell_index() in self.below_top)
            self.count_cache[cell_index] = count
        return self.count_cache[cell_index]

    def occurrences(self, cell_index):
        """Every transformation from the cell into the top cell."""
        if cell_index == self.top.cell_index():
            return [kdb.ICplxTrans()]
        result = []
        for parent in self.layout.cell(cell_index).each_parent_inst():
            if parent.parent_cell_index() not in self.below_top:
                continue
            above = self.occurrences(parent.parent_cell_index())
            for placement in parent.child_inst().cell_inst.each_cplx_trans():
                result.extend(outer * placement for outer in above)
        return result


# Cell by cell differences

def outline(kind, shape):
    if kind == "polygon":
        return shape.dup()
    if kind == "path":
        return shape.polygon()
    if kind == "box":
        return kdb.Polygon(shape)
    return kdb.Polygon(shape.bbox().enlarged(1, 1))


class CellDifferences:
    def __init__(self):
        self.layers = collections.defaultdict(lambda: [0, 0])
        self.instances = ([], [])


class Collector:
    """Receives the differences found by KLayout's own cell by cell compare."""

    def __init__(self, before, after):
        self.sides = (before, after)
        self.cells = collections.defaultdict(CellDifferences)
        self.only = ([], [])
        self.outlines = collections.defaultdict(list)
        self.cell_name = None
        self.spec = None

        self.failures = []
        diff = kdb.LayoutDiff()
        diff.on_begin_cell(self.guarded(self.begin_cell, 2))
        diff.on_begin_layer(self.guarded(self.begin_layer, 3))
        for kind in SHAPE_KINDS:
            getattr(diff, f"on_{kind}_in_a_only")(self.guarded(lambda shape, _, kind=kind: self.shape(0, kind, shape), 2))
            getattr(diff, f"on_{kind}_in_b_only")(self.guarded(lambda shape, _, kind=kind: self.shape(1, kind, shape), 2))
        diff.on_instance_in_a_only(self.guarded(lambda instance, _: self.instance(0, instance), 2))
        diff.on_instance_in_b_only(self.guarded(lambda instance, _: self.instance(1, instance), 2))
        diff.on_cell_in_a_only(self.guarded(lambda cell: self.only[0].append(cell.name), 1))
        diff.on_cell_in_b_only(self.guarded(lambda cell: self.only[1].append(cell.name), 1))
        self.diff = diff

    def guarded(self, handler, arity):
        # KLayout turns an exception in a handler into a warning and carries on, which
        # would lose a difference, so each one is kept and raised after the compare.
        # KLayout also passes only as many arguments as the handler declares.
        def attempt(*arguments):
            try:
                handler(*arguments)
            except Exception as error:
                self.failures.append(error)
        return (lambda a: attempt(a), lambda a, b: attempt(a, b), lambda a, b, c: attempt(a, b, c))[arity - 1]

    def run(self):
        # Verbose makes LayoutDiff report each differing object rather than a count
        flags = kdb.LayoutDiff.Verbose | kdb.LayoutDiff.DontSummarizeMissingLayers
        before, after = self.sides
        self.identical = self.diff.compare(before.top, after.top, flags, 0)
        if self.failures:
            error = self.failures[0]
            raise CompareError(f"the cell by cell compare failed ({type(error).__name__}: {error})")

    def begin_cell(self, cell_before, cell_after):
        self.cell_name = cell_before.name
        self.cell_index = (cell_before.cell_index(), cell_after.cell_index())

    def begin_layer(self, info, index_before, index_after):
        self.spec = (info.layer, info.datatype)

    # Objects passed to these handlers live only as long as the call, so they are copied
    def shape(self, which, kind, shape):
        self.cells[self.cell_name].layers[self.spec][which] += 1
        self.outlines[(which, self.cell_index[which], self.spec)].append(outline(kind, shape))

    def instance(self, which, instance):
        instance = instance.dup()
        side = self.sides[which]
        self.cells[self.cell_name].instances[which].append(instance)
        for spec in side.cell_layers(instance.cell_index):
            box = instance.bbox_per_layer(side.layout, side.layers[spec])
            self.outlines[(which, self.cell_index[which], spec)].append(kdb.Polygon(box.enlarged(1, 1)))

    def windows(self):
        """Outlines in the top cell, by layer, where the layouts may differ, and the
        removed and added counts of the layers with too many outlines to look at flat."""
        counts = collections.defaultdict(lambda: [0, 0])
        for (which, cell_index, spec), outlines in self.outlines.items():
            counts[spec][which] += len(outlines) * self.sides[which].occurrence_count(cell_index)
        windows, bulk = collections.defaultdict(list), {}
        for (which, cell_index, spec), outlines in self.outlines.items():
            if sum(counts[spec]) > WINDOW_LIMIT:
                bulk[spec] = counts[spec]
                continue
            for trans in self.sides[which].occurrences(cell_index):
                windows[spec].extend(shape.transformed(trans) for shape in outlines)
        return windows, bulk


# Flat comparison inside the windows

def property_key(shape):
    if not shape.prop_id:
        return ()
    return (tuple(sorted((str(name), str(value)) for name, value in shape.properties().items())),)


def flat_shapes(side, spec, region):
    index = side.layers.get(spec)
    keys, polygons = [], kdb.Region()
    if index is None:
        return keys, polygons
    iterator = kdb.RecursiveShapeIterator(side.layout, side.top, index, region, False)
    iterator.shape_flags = kdb.Shapes.SAll
    while not iterator.at_end():
        shape = iterator.shape()
        trans = iterator.trans()
        if shape.is_text():
            text = shape.text.transformed(trans)
            key = ("T", text.string, str(text.trans), text.size, text.font, text.halign, text.valign)
        elif shape.polygon is not None:
            polygon = shape.polygon.transformed(trans)
            polygons.insert(polygon)
            key = ("P", str(polygon))
        else:
            key = ("X", str(shape), str(trans))
        keys.append(key + property_key(shape))
        iterator.next()
    return keys, polygons


def compare_layer(spec, before, after, window):
    region = kdb.Region(window)
    keys_before, polygons_before = flat_shapes(before, spec, region)
    keys_after, polygons_after = flat_shapes(after, spec, region)
    removed = collections.Counter(keys_before) - collections.Counter(keys_after)
    added = collections.Counter(keys_after) - collections.Counter(keys_before)
    xor = polygons_before ^ polygons_after
    result = {"xor_polygons": xor.count(), "xor_area": xor.area() * before.layout.dbu ** 2}
    for kind, is_text in (("shapes", False), ("texts", True)):
        result[kind] = (sum(count for key, count in removed.items() if (key[0] == "T") == is_text),
                        sum(count for key, count in added.items() if (key[0] == "T") == is_text))
    return result


def layer_status(result):
    if result is None:
        return "identical"
    if "hierarchy" in result:
        removed, added = result["hierarchy"]
        return f"differs    objects -{removed} +{added} counted through the hierarchy, too many to compare flat"
    parts = [f"{kind} -{result[kind][0]} +{result[kind][1]}" for kind in ("shapes", "texts") if any(result[kind])]
    if result["xor_polygons"]:
        parts.append(f"XOR {result['xor_area']:.4f} um2 in {result['xor_polygons']} polygons")
    elif any(result["shapes"]):
        parts.append("merged geometry the same")
    return f"differs    {', '.join(parts)}" if parts else "identical  (hierarchy differs, flat shapes the same)"


# Report

def placement(instance, dbu):
    trans = instance.cplx_trans
    orientation = str(trans).split()[0]
    text = f"{orientation} ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f})"
    if abs(trans.mag - 1) > 1e-12:
        text += f" x{trans.mag:g}"
    if instance.is_regular_array():
        text += f" array {instance.na}x{instance.nb}"
    return text


def instance_lines(side_pair, removed, added):
    """Removed and added placements of one cell name, paired up as moves."""
    by_cell = collections.defaultdict(lambda: ([], []))
    for which, instances in ((0, removed), (1, added)):
        side = side_pair[which]
        for instance in instances:
            by_cell[side.names[instance.cell_index]][which].append(placement(instance, side.layout.dbu))
    counts, lines = {"moved": 0, "changed in place": 0, "removed": 0, "added": 0}, []
    for name in sorted(by_cell):
        gone, new = by_cell[name]
        pairs = min(len(gone), len(new))
        for old, now in zip(gone, new):
            if old == now:
                counts["changed in place"] += 1
                lines.append(f"changed {name} {old}, properties only")
            else:
                counts["moved"] += 1
                lines.append(f"moved   {name} {old} -> {now}")
        counts["removed"] += len(gone) - pairs
        counts["added"] += len(new) - pairs
        lines += [f"removed {name} {where}" for where in gone[pairs:]]
        lines += [f"added   {name} {where}" for where in new[pairs:]]
    if len(lines) > SHOWN:
        lines = lines[:SHOWN] + [f"and {len(lines) - SHOWN} more"]
    return counts, lines


def shown(items):
    items = list(items)
    if not items:
        return "none"
    text = ", ".join(items[:SHOWN])
    if len(items) > SHOWN:
        text += f" and {len(items) - SHOWN} more"
    return text


def compare(arguments, names):
    started = time.monotonic()
    before = Side(arguments.before, "before", arguments.top)
    after = Side(arguments.after, "after", arguments.top)
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise CompareError(f"database units differ ({before.layout.dbu} and {after.layout.dbu} um)")
    allowed = names.parse(arguments.expect_only) if arguments.expect_only else None
    specs = sorted(set(before.layers) | set(after.layers))
    read_time = time.monotonic() - started

    # hierarchical compare, then a flat look only where something changed
    collector = Collector(before, after)
    collector.run()
    windows, bulk = collector.windows()
    layer_results = {spec: compare_layer(spec, before, after, window) for spec, window in sorted(windows.items())}
    layer_results.update((spec, {"hierarchy": counts}) for spec, counts in bulk.items())
    differing = [spec for spec in specs if layer_status(layer_results.get(spec)).startswith("differs")]
    layer_table = ({str(before.layout.get_info(index)) for index in before.layers.values()}
                   != {str(after.layout.get_info(index)) for index in after.layers.values()})
    if not (collector.identical or layer_results or collector.only[0] or collector.only[1] or layer_table):
        raise CompareError("KLayout found a difference that was not reported to a layer or cell")
    compare_time = time.monotonic() - started

    lines = [
        f"before  {os.path.abspath(before.path)}",
        f"after   {os.path.abspath(after.path)}",
        f"top     {arguments.top}, database unit {before.layout.dbu} um",
        "",
        "Layers",
    ]
    for spec in specs:
        lines.append(f"  {names.label(spec):<26} {layer_status(layer_results.get(spec))}")

    cells_before = {before.names[index] for index in before.below_top} - {arguments.top}
    cells_after = {after.names[index] for index in after.below_top} - {arguments.top}
    changed_cells = sorted(name for name in collector.cells if name != arguments.top)
    lines += [
        "",
        f"Cells below {arguments.top}: {len(cells_before)} before, {len(cells_after)} after",
        f"  only before: {shown(sorted(collector.only[0]))}",
        f"  only after: {shown(sorted(collector.only[1]))}",
        f"  contents differ: {shown(changed_cells)}",
    ]
    for name in changed_cells[:SHOWN]:
        cell = collector.cells[name]
        parts = [f"{names.label(spec)} -{gone} +{new}" for spec, (gone, new) in sorted(cell.layers.items())]
        if cell.instances[0] or cell.instances[1]:
            parts.append(f"instances -{len(cell.instances[0])} +{len(cell.instances[1])}")
        lines.append(f"    {name}: {', '.join(parts)}")
    cells_differ = bool(collector.only[0] or collector.only[1] or changed_cells)

    # placed cells hold a base layer, via cells only metal and via layers
    top = collector.cells.get(arguments.top, CellDifferences())
    groups = {True: ([], []), False: ([], [])}
    for which, side in enumerate((before, after)):
        for instance in top.instances[which]:
            routing = all(names.routing(spec) for spec in side.cell_layers(instance.cell_index))
            groups[routing][which].append(instance)
    lines += ["", f"Instances in {arguments.top} (an array counts once): "
                  f"{before.top.child_instances()} before, {after.top.child_instances()} after"]
    for routing, title in ((False, "placed cells"), (True, "via and metal cells")):
        counts, detail = instance_lines((before, after), *groups[routing])
        summary = ", ".join(f"{count} {kind}" for kind, count in counts.items() if count or kind != "changed in place")
        lines.append(f"  {title}: {summary}")
        lines += [f"    {line}" for line in detail]
    placed_differ = bool(groups[False][0] or groups[False][1])

    lines += [
        "",
        f"cells other than the top: {'differ' if cells_differ else 'identical'}",
        f"placed cells in the top: {'differ' if placed_differ else 'identical'}",
        f"read in {read_time:.1f} s, done in {compare_time:.1f} s",
    ]
    passed = True
    if allowed is not None:
        outside = [spec for spec in differing if spec not in allowed]
        if outside:
            passed = False
            lines.append(f"mask_diff: layers outside --expect-only differ: {', '.join(map(names.label, outside))}")
    summary = f"mask_diff: {len(differing)} of {len(specs)} layers differ"
    if differing:
        summary += ": " + ", ".join(map(names.label, differing))
    lines.append(summary)
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--expect-only", help="layers that may differ, such as Metal2 (every purpose), Metal2.pin or 10/0")
    parser.add_argument("--layer-properties", help="layer names (.lyp), by default the kit's")
    arguments = parser.parse_args()

    try:
        properties = arguments.layer_properties
        if not properties:
            if not os.environ.get("PDK_ROOT"):
                raise CompareError("PDK_ROOT is not set, so the kit's layer names cannot be read")
            properties = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
        lines, passed = compare(arguments, LayerNames(read_layer_names(properties)))
    except CompareError as error:
        lines, passed = [f"mask_diff: ERROR: {error}"], False
    except Exception as error:
        detail = str(error).splitlines()[0] if str(error) else ""
        lines, passed = [f"mask_diff: ERROR: {type(error).__name__}: {detail}"], False

    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            lines.append(f"mask_diff: ERROR: cannot write the report {arguments.report}: {error}")
            passed = False
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
