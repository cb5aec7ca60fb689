#!/usr/bin/env python3
"""Count the spare cells of a placed or routed DEF by kind and cluster, against the plan's mix."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_files import ReadError, is_block, placed_box, read_def, read_lef, read_used_spares

# the plan's spare set
CLUSTERS = 35
PITCH_UM = 24.0
GRID_START_UM = (6.0, 12.0)
MIX = {
    "nand2": ("NAND2x1_ASAP7_75t_L", 2, "low"),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2, "high"),
    "inv": ("INVx2_ASAP7_75t_L", 3, "low"),
    "buf": ("BUFx2_ASAP7_75t_L", 2, "low"),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1, "low"),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1, "high"),
    "mux": ("AO22x1_ASAP7_75t_L", 1, "low"),
    "flop": ("SDFHx1_ASAP7_75t_L", 2, "low"),
}
TIES = {"low": ("TIELOx1_ASAP7_75t_L", "L"), "high": ("TIEHIx1_ASAP7_75t_L", "H")}

# A cluster's cells lie near their mean, and the mean near its grid point
CLUSTER_RADIUS_UM = 8.0
GRID_TOLERANCE_UM = 6.0
MACRO_CLEARANCE_UM = 2.0
CHANNEL_LIMIT_UM = 20.0

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\w+)$")
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Report:
    def __init__(self):
        self.violations = 0

    def fail(self, topic, text):
        self.violations += 1
        print(f"VIOLATION {topic}: {text}")


def signal_pins(macros, master, direction):
    return [name for name, pin in macros[master]["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def over_macro_area(x, y, macro_boxes):
    """Whether a point lies near a macro or in a channel between two of them."""
    left_edge, right_edge = float("-inf"), float("inf")
    for x1, y1, x2, y2 in macro_boxes:
        if y < y1 - MACRO_CLEARANCE_UM or y > y2 + MACRO_CLEARANCE_UM:
            continue
        if x1 - MACRO_CLEARANCE_UM < x < x2 + MACRO_CLEARANCE_UM:
            return True
        if x2 <= x:
            left_edge = max(left_edge, x2)
        else:
            right_edge = min(right_edge, x1)
    return right_edge - left_edge <= CHANNEL_LIMIT_UM


def check(design, macros, report, used=None):
    components = design["components"]
    net_of = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            net_of[(instance, pin)] = net

    clusters = defaultdict(dict)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            report.fail("names", f"{name} does not follow spare_<cluster>_<kind>_<index>")
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), match.group(3)
        if kind not in MIX and not (kind == "tie" and index in TIES):
            report.fail("names", f"{name} is of no kind in the plan's mix")
            continue
        clusters[cluster][name] = (kind, index, component)

    # counts by kind and cluster
    totals = Counter()
    for cluster in range(CLUSTERS):
        if cluster not in clusters:
            report.fail("clusters", f"cluster {cluster:02d} is missing")
            continue
        counts = Counter(kind for kind, _, _ in clusters[cluster].values())
        totals.update(counts)
        for kind, (_, wanted, _) in MIX.items():
            if counts[kind] < wanted:
                report.fail("shortfall", f"cluster {cluster:02d} has {counts[kind]} {kind}, the plan has {wanted}")
            elif counts[kind] > wanted:
                report.fail("surplus", f"cluster {cluster:02d} has {counts[kind]} {kind}, the plan has {wanted}")
        if counts["tie"] != len(TIES):
            report.fail("shortfall", f"cluster {cluster:02d} has {counts['tie']} tie cells, the plan has {len(TIES)}")
    extra = sorted(cluster for cluster in clusters if cluster >= CLUSTERS)
    if extra:
        report.fail("clusters", f"{len(extra)} clusters beyond the plan's {CLUSTERS}, e.g. {extra[0]:02d}")

    # cells, ties, open outputs and locks
    macro_boxes = [placed_box(component, macros) for component in components.values()
                   if is_block(macros, component["master"]) and component["x"] is not None]
    in_use = []
    for cluster, members in sorted(clusters.items()):
        places = []
        for name, (kind, index, component) in sorted(members.items()):
            master = component["master"]
            wanted = TIES[index][0] if kind == "tie" else MIX[kind][0]
            if master != wanted:
                report.fail("cell", f"{name} is {master}, the plan has {wanted}")
                continue
            if component["status"] != "FIXED":
                report.fail("unlocked", f"{name} is {component['status'] or 'not placed'}, not FIXED")
            if component["x"] is not None:
                places.append((name, component["x"], component["y"]))
            if kind == "tie":
                net = net_of.get((name, TIES[index][1]))
                if net != f"spare_{cluster:02d}_{index}":
                    report.fail("tie", f"{name} drives {net or 'no net'}, not spare_{cluster:02d}_{index}")
                    continue
                strangers = [f"{instance}/{pin}" for instance, pin in design["nets"][net]["connections"]
                             if instance != name and not instance.startswith(f"spare_{cluster:02d}_")]
                if strangers:
                    report.fail("tie", f"{net} reaches {len(strangers)} pins outside its cluster, e.g. {strangers[0]}")
                continue
            tie_net = f"spare_{cluster:02d}_{MIX[kind][2]}"
            inputs = {pin: net_of.get((name, pin)) for pin in signal_pins(macros, master, "INPUT")}
            outputs = {pin: net_of.get((name, pin)) for pin in signal_pins(macros, master, "OUTPUT")}
            floating = [pin for pin, net in inputs.items() if net is None]
            wiring = [f"{pin} on {net}" for pin, net in inputs.items() if net not in (None, tie_net)]
            wiring += [f"{pin} drives {net}" for pin, net in outputs.items() if net is not None]
            if used is None:
                for pin, net in inputs.items():
                    if net != tie_net:
                        report.fail("untied input", f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
                for pin, net in outputs.items():
                    if net is not None:
                        report.fail("connected output", f"{name}/{pin} drives {net}")
            elif name in used:
                in_use.append((name, wiring))
                if not wiring:
                    report.fail("unwired spare", f"{name} is listed as used ({used[name][2]}) but its inputs "
                                f"are on {tie_net} and its outputs are open")
                for pin in floating:
                    report.fail("floating input", f"{name}/{pin} of a used spare is on no net")
            else:
                for pin in floating:
                    report.fail("untied input", f"{name}/{pin} is on no net, not {tie_net}")
                if wiring:
                    report.fail("unlisted spare", f"{name} is wired ({', '.join(wiring)}) but is not in the list "
                                "of used spares")

        if not places:
            continue
        mean_x = sum(x for _, x, _ in places) / len(places)
        mean_y = sum(y for _, _, y in places) / len(places)
        far = [name for name, x, y in places if abs(x - mean_x) + abs(y - mean_y) > CLUSTER_RADIUS_UM]
        if far:
            report.fail("cluster place", f"{len(far)} cells of cluster {cluster:02d} lie over {CLUSTER_RADIUS_UM} um "
                        f"from its mean ({mean_x:.1f}, {mean_y:.1f}), e.g. {far[0]}")
        start_x, start_y = GRID_START_UM
        grid_x = start_x + round((mean_x - start_x) / PITCH_UM) * PITCH_UM
        grid_y = start_y + round((mean_y - start_y) / PITCH_UM) * PITCH_UM
        if abs(mean_x - grid_x) + abs(mean_y - grid_y) > GRID_TOLERANCE_UM:
            report.fail("cluster place", f"cluster {cluster:02d} at ({mean_x:.1f}, {mean_y:.1f}) is off the "
                        f"{PITCH_UM} um grid")
        if over_macro_area(mean_x, mean_y, macro_boxes):
            report.fail("cluster place", f"cluster {cluster:02d} at ({mean_x:.1f}, {mean_y:.1f}) lies over a macro "
                        "or its channel")
        print(f"cluster {cluster:02d}: {len(members)} cells at ({mean_x:.1f}, {mean_y:.1f}), grid point "
              f"({grid_x:.0f}, {grid_y:.0f})")

    cells = sum(1 for component in components.values()
                if not is_block(macros, component["master"]) and not NOT_COUNTED.match(component["master"]))
    spares = sum(len(members) for members in clusters.values())
    print("spares by kind: " + ", ".join(f"{kind} {totals[kind]}" for kind in list(MIX) + ["tie"]))
    print(f"spares: {spares} cells in {len(clusters)} clusters, {100.0 * spares / max(cells, 1):.2f}% of {cells} cells")
    if used is None:
        return

    # The list names exactly the spares that the change wired in
    spare_cells = {name for members in clusters.values() for name in members}
    for name in sorted(used):
        if name not in spare_cells:
            report.fail("used spares", f"{name} is listed as used but is no spare of the DEF")
    for name, wiring in in_use:
        if wiring:
            _, distance, role = used[name]
            print(f"used spare {name} ({role}, {distance:.1f} um): {', '.join(wiring)}")
    print(f"used spares: {len(used)} listed, {len(in_use)} of them spare gates or flops of the DEF; "
          f"{spares - len(in_use)} spare cells left as spares")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--used-spares", help="spares that an ECO wired in, one '<instance> <cluster> <distance_um> "
                        "<role>' a line; each must be wired, and every other spare must not be")
    arguments = parser.parse_args()

    report = Report()
    try:
        macros, _ = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else None
        check(design, macros, report, used)
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"VIOLATION input: cannot check: {error}")
        print("SPARES CHECK FAIL")
        return 1

    if report.violations:
        print(f"SPARES CHECK FAIL: {report.violations} violations")
        return 1
    print("SPARES CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
