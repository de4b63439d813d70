# Units of acq_engine's cells, read from instance paths and the RTL hierarchy

import collections
import json
import re

# Units by instance path, the longest path that matches wins
UNITS = [
    ("front end", ["u_front_end", "u_sample_reset_sync"]),
    ("sample buffer", ["u_sample_buffer"]),
    ("bin reader", ["u_search.u_bin_reader"]),
    ("code memory and replica", ["u_search.u_code_memory"]),
    ("lanes", ["u_search.u_lanes"]),
    ("search sequencer", ["u_search"]),
    ("combiner 0", ["u_search.u_combiner0"]),
    ("combiner 1", ["u_search.u_combiner1"]),
    ("detector", ["u_search.u_detector"]),
    ("registers", ["u_regs", "u_core_reset_sync"]),
    ("result port", ["u_result_port"]),
    ("AHB slave", ["u_ahb_slave"]),
    ("bridge", ["u_bridge"]),
]
CLOCK_TREE = "clock tree"
IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_]*"
unit_of_path = {path: name for name, paths in UNITS for path in paths}


def unit_of(path):
    for depth in range(len(path), 0, -1):
        unit = unit_of_path.get(".".join(path[:depth]))
        if unit:
            return unit
    return None


def is_filler(inst):
    return inst.getMaster().getName().startswith("sg13g2_fill")


# RTL hierarchy: module ports and instance connections
# Synthesis flattens the design and names each flop after the wire it drives, which is
# the name at the highest level the wire reaches. A flop named after a port wire is
# traced down through the output ports to the instance that drives it.
class Hierarchy:
    def __init__(self, design_file):
        self.modules = {}
        with open(design_file) as file:
            design = json.load(file)
        self.top = design["top"]
        for path in design["files"]:
            with open(path) as file:
                source = re.sub(r"//[^\n]*", "", file.read())
            for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", source, re.DOTALL):
                name, body = match.groups()
                header = body[: body.find(");")]
                outputs = set(re.findall(rf"\boutput\b[^,;]*?({IDENTIFIER})\s*(?:,|$)", header, re.MULTILINE))
                self.modules[name] = {"outputs": outputs, "instances": {}, "body": body}
        for name, module in self.modules.items():
            pattern = rf"\b({'|'.join(self.modules)})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*({IDENTIFIER})\s*\((.*?)\);"
            for match in re.finditer(pattern, module["body"], re.DOTALL):
                child, instance, connections = match.groups()
                ports = dict(re.findall(rf"\.({IDENTIFIER})\s*\(\s*({IDENTIFIER})\s*\)", connections))
                module["instances"][instance] = (child, ports)

    def module_at(self, path):
        module = self.top
        for instance in path:
            instance = re.sub(r"\[\d+\]$", "", instance)
            if module not in self.modules or instance not in self.modules[module]["instances"]:
                return None
            module = self.modules[module]["instances"][instance][0]
        return module

    def driving_path(self, path, wire):
        while True:
            module = self.module_at(path)
            if module is None:
                return path
            for instance, (child, ports) in self.modules[module]["instances"].items():
                port = next((port for port, net in ports.items() if net == wire), None)
                if port is not None and port in self.modules[child]["outputs"]:
                    path, wire = path + [instance], port
                    break
            else:
                return path


def attribute(block, hierarchy):
    """Unit of every standard cell but the filler, by instance id, and the lane of lane cells."""
    cells = [inst for inst in block.getInsts() if not is_filler(inst)]

    # Named cells
    label = {}
    lane_index = {}
    for inst in cells:
        if inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        clock_cell = "slgcp" not in inst.getMaster().getName() and any(net.getSigType() == "CLOCK" for net in outputs)
        if clock_cell or name.startswith("clkbuf_"):
            label[inst.getId()] = CLOCK_TREE
            continue
        parts = name.split(".")
        base = re.match(IDENTIFIER, parts[-1])
        path = hierarchy.driving_path(parts[:-1], base.group(0) if base else parts[-1])
        unit = unit_of(path)
        if unit:
            label[inst.getId()] = unit
            lane = re.search(r"g_lane\[(\d+)\]", ".".join(path))
            if lane:
                lane_index[inst.getId()] = int(lane.group(1))

    # Unnamed logic
    # ABC's gates and the flow's buffers carry no path. Each takes the unit that most of its
    # loads belong to, working back from the named flops, and then, for what is left, the
    # unit of its drivers.
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        sources = [iterm.getInst().getId() for iterm in net.getITerms() if iterm.isOutputSignal()]
        sinks = [iterm.getInst().getId() for iterm in net.getITerms() if not iterm.isOutputSignal()]
        for source in sources:
            loads[source] += sinks
        for sink in sinks:
            drivers[sink] += sources
    unnamed = [inst.getId() for inst in cells if inst.getId() not in label and not inst.getMaster().isBlock()]
    for neighbours in (loads, drivers):
        while True:
            votes = {}
            for inst_id in unnamed:
                if inst_id in label:
                    continue
                known = [label[other] for other in neighbours[inst_id] if label.get(other) not in (None, CLOCK_TREE)]
                if known:
                    votes[inst_id] = collections.Counter(known).most_common(1)[0][0]
            if not votes:
                break
            label.update(votes)
            for inst_id in votes:
                lanes_near = [lane_index[other] for other in neighbours[inst_id] if other in lane_index]
                if lanes_near:
                    lane_index[inst_id] = collections.Counter(lanes_near).most_common(1)[0][0]
    return label, lane_index
