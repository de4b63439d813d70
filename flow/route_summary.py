"""Route summary of acq_engine from the routing stages' logs and reports.

A figure that cannot be found fails the summary, so a missing log or a changed log
format never reads as a clean result.
"""

import argparse
import pathlib
import re
import sys


class Missing(Exception):
    pass


def read(path):
    if not path.exists():
        raise Missing(f"{path} does not exist")
    return path.read_text(errors="replace")


def last_match(pattern, text, source):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise Missing(f"no match for '{pattern}' in {source}")
    return found[-1]


def global_route(logs):
    path = logs / "groute.log"
    text = read(path)
    # The first congestion report covers every net, the later ones the trunks alone
    reports = re.findall(r"Final congestion report:\n(.*?)\n\[INFO GRT-0018\] Total wirelength: (\d+) um", text, re.DOTALL)
    if not reports:
        raise Missing(f"no congestion report in {path}")
    table, wirelength = reports[0]
    rows = {}
    for line in table.splitlines():
        cells = line.split()
        if len(cells) >= 9 and cells[0] in ("Metal2", "Metal3", "Metal4", "Metal5", "Total"):
            rows[cells[0]] = (cells[3], cells[8])
    if "Total" not in rows:
        raise Missing(f"no total row in the congestion report of {path}")
    lines = [f"global route overflow {rows['Total'][1]}", f"global route wire length {wirelength} um"]
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        if layer in rows:
            lines.append(f"global route usage {layer} {rows[layer][0]}, overflow {rows[layer][1]}")
    trunks = last_match(r"^groute: (\d+) trunk nets$", text, path)
    lines.append(f"trunk nets routed alone on Metal4-Metal5 {trunks}")
    repair = read(logs / "groute_repair.log")
    diodes = re.findall(r"Inserted (\d+) diodes", repair)
    lines.append(f"antenna diodes at global route {sum(int(count) for count in diodes)}")
    lines.append("antenna nets after global-route repair "
                 + last_match(r"^groute: (\d+) nets with antenna violations after repair$", repair, logs / "groute_repair.log"))
    lines.append("trunk nets routed alone again after the repair "
                 + last_match(r"^groute: (\d+) trunk nets rerouted after antenna repair$", repair, logs / "groute_repair.log"))
    return lines


def detailed_route(logs):
    path = logs / "droute.log"
    text = read(path)
    total = last_match(r"^Total wire length = ([\d.]+) um", text, path)
    # The trunks are held while the rest is routed, so this excludes them
    lines = [f"detailed route wire length, trunks aside, {total} um"]
    for layer, length in re.findall(r"^Total wire length on LAYER (\w+) = ([\d.]+) um", text, re.MULTILINE)[-7:]:
        if float(length) > 0:
            lines.append(f"detailed route wire length, trunks aside, {layer} {length} um")
    vias = last_match(r"^Total number of vias = (\d+)", text, path)
    violations = last_match(r"Number of violations = (\d+)", text, path)
    lines.append(f"detailed route vias {vias}")
    lines.append(f"router violations {violations}")
    antennas = last_match(r"Found (\d+) net violations", text, path)
    lines.append(f"antenna nets after detailed route {antennas}")
    return lines


def trunk_route(logs):
    path = logs / "droute_trunks.log"
    text = read(path)
    total = last_match(r"^Total wire length = ([\d.]+) um", text, path)
    violations = last_match(r"Number of violations = (\d+)", text, path)
    rounds = last_match(r"^droute_trunks: (\d+) antenna rounds", text, path)
    return [f"trunk route wire length {total} um", f"trunk route violations {violations}",
            f"trunk route antenna rounds {rounds}"]


def hold_eco(logs, corner):
    path = logs / f"hold_eco_{corner}.log"
    text = read(path)
    cells = last_match(r"^hold_eco: (\d+) new or resized cells", text, path)
    lines = [f"hold ECO {corner} new or resized cells {cells}"]
    if cells == "0":
        return lines
    rerouted = last_match(r"^hold_eco: (\d+) nets routed again", text, path)
    clock = last_match(r"^hold_eco: \d+ nets routed again, (\d+) of them clock nets", text, path)
    violations = last_match(r"Number of violations = (\d+)", text, path)
    antennas = last_match(r"Found (\d+) net violations", text, path)
    lines.append(f"hold ECO {corner} nets routed again {rerouted}")
    lines.append(f"hold ECO {corner} clock nets routed again {clock}")
    lines.append(f"hold ECO {corner} router violations {violations}")
    lines.append(f"hold ECO {corner} antenna nets {antennas}")
    return lines


def place_diodes(logs):
    path = logs / "place_diodes.log"
    text = read(path)
    diodes = last_match(r"^place_diodes: (\d+) diodes placed, \d+ cells pushed", text, path)
    pushed = last_match(r"^place_diodes: \d+ diodes placed, (\d+) cells pushed", text, path)
    worst = last_match(r"^place_diodes: \d+ diodes placed, worst pin (\S+) um", text, path)
    return [f"diode stage diodes placed {diodes}", f"diode stage cells pushed {pushed}",
            f"diode stage worst pin to diode um {worst}"]


def antenna_eco(logs):
    path = logs / "antenna_eco.log"
    text = read(path)
    covered = last_match(r"^antenna_eco: (\d+) covered pins, \d+ without a diode", text, path)
    diodes = last_match(r"^antenna_eco: \d+ covered pins, (\d+) without a diode", text, path)
    lines = [f"antenna ECO covered pins {covered}", f"antenna ECO diodes {diodes}"]
    if diodes == "0":
        return lines
    rerouted = last_match(r"^antenna_eco: (\d+) nets routed again", text, path)
    worst = last_match(r"^antenna_eco: \d+ diodes placed, worst (\S+) um from their pin", text, path)
    violations = last_match(r"Number of violations = (\d+)", text, path)
    antennas = last_match(r"Found (\d+) net violations", text, path)
    lines.append(f"antenna ECO nets routed again {rerouted}")
    lines.append(f"antenna ECO worst diode distance to its pin um {worst}")
    lines.append(f"antenna ECO router violations {violations}")
    lines.append(f"antenna ECO antenna nets {antennas}")
    return lines


def timing(reports, stage):
    lines = []
    for corner in ("slow", "fast"):
        path = reports / f"{stage}_timing_{corner}.txt"
        for line in read(path).splitlines():
            if line.startswith(("setup slack all", "setup tns", "setup violating", "hold slack all", "hold tns",
                                "hold violating", "slew,")):
                lines.append(f"{stage} {line}")
    return lines


def runtimes(reports, names):
    lines = []
    for name in names:
        path = reports / f"{name}.runtime"
        lines.append(read(path).strip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="route summary from the routing stages")
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    logs, reports = build / "logs", build / "reports"

    sections = []
    try:
        sections += global_route(logs)
        sections += timing(reports, "groute")
        sections += place_diodes(logs)
        sections += trunk_route(logs)
        sections += detailed_route(logs)
        sections += timing(reports, "droute")
        sections += hold_eco(logs, "slow") + hold_eco(logs, "fast")
        sections += antenna_eco(logs)
        sections += timing(reports, "final")
        sections += runtimes(reports, ["groute", "groute_repair", "place_diodes", "droute_trunks", "droute", "hold_eco_slow",
                                       "hold_eco_fast", "antenna_eco"])
    except Missing as fault:
        print(f"route_summary: FAIL {fault}")
        sys.exit(1)

    pathlib.Path(args.out).write_text("\n".join(sections) + "\n")
    print("\n".join(sections))


main()
