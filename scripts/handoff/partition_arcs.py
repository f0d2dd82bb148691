#!/usr/bin/env python3
# Port arcs of the cluster's views that meet a partition, from flat timing
#
# The views session (flow/cluster/abstract.tcl) times the cluster with the
# partitions as their abstracts, whose arcs are nominal and from the late
# analysis alone, so an arc whose path meets a partition would read better
# than flat timing (run w03-views: up to 36.8 ps on the setup of scan_in[2]
# at SS). The session lists such arcs, and this script measures them on both
# netlists with their parasitics, as scripts/handoff/port_arcs.py does, and
# writes the figures into the early and the late view of the corner.

import argparse
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("port_arcs", os.path.join(HERE, "port_arcs.py"))
port_arcs = importlib.util.module_from_spec(spec)
spec.loader.exec_module(port_arcs)
flat_timing = port_arcs.flat_timing
CannotRun = port_arcs.CannotRun
path = port_arcs.path
need = port_arcs.need
FLAT_CORNERS = {name: corner for corner, name in port_arcs.VIEW_CORNERS.items()}

# The derate of a driver on each side, as in the constraints
DERATES = {"early": 0.95, "late": 1.05}
# The port load of the flat session (scripts/handoff/port_arcs.tcl)
PORT_LOAD = 5.0


def say(text):
    print(f"partition_arcs: {text}", flush=True)


def read_listing(name):
    arcs = set()
    with open(name) as handle:
        for line in handle:
            match = re.match(r"^(input|output) (\w+) \{(.+)\}$", line.strip())
            if match:
                arcs.add(match.groups())
            elif line.strip():
                raise CannotRun(f"{name}: cannot read '{line.strip()}'")
    return arcs


def interpolate(index, values, x):
    last = len(index) - 2
    i = 0
    while i < last and x > index[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (x - index[i]) / (index[i + 1] - index[i])


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


# Write flat timing's figures into one view
# A check takes the flat setup or hold, and a clock-to-output table is moved
# to the flat arrival at the port load plus the pin's own capacitance, with
# the driver's slope derated as in the views session.
def patch(view, side, arcs, flat):
    with open(view) as handle:
        lines = handle.read().split("\n")
    wanted = {port: (kind, clock) for kind, clock, port in arcs}
    pin = None
    kind = None
    clock = None
    index = None
    table = None
    capacitance = {}
    changed = 0
    largest = (0.0, "")
    for number, line in enumerate(lines):
        match = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, kind, clock = match.group(1), None, None
            continue
        if re.match(r'^\s*bus\(', line):
            pin = None
            continue
        match = re.match(r'^\s*capacitance\s*:\s*([-0-9.e]+);', line)
        if match and pin:
            capacitance[pin] = float(match.group(1))
            continue
        match = re.match(r'^\s*related_pin\s*:\s*"(\w+)";', line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r'^\s*timing_type\s*:\s*(\w+);', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'^\s*(\w+)\((\w+)\)\s*\{', line)
        if match:
            table, index = match.group(1), None
            continue
        match = re.match(r'^\s*index_1\("([^"]*)"\);', line)
        if match:
            index = numbers(match.group(1))
            continue
        match = re.match(r'^(\s*values\(")([^"]*)("\);.*)$', line)
        if not match or pin not in wanted or clock != wanted[pin][1]:
            continue
        values = numbers(match.group(2))
        rf = "rise" if "rise" in table else "fall"
        if kind in ("setup_rising", "hold_rising") and table in ("rise_constraint", "fall_constraint"):
            label = kind.split("_")[0]
            if (pin, label, rf) not in flat:
                raise CannotRun(f"flat timing gives no {label} {rf} figure for {pin}")
            figure = flat[(pin, label, rf)][0]
            new = [figure]
            shift = figure - values[0]
        elif kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            if (pin, side, rf) not in flat:
                raise CannotRun(f"flat timing gives no {side} {rf} figure for {pin}")
            figure = flat[(pin, side, rf)][0]
            at_load = interpolate(index, values, PORT_LOAD + capacitance[pin])
            new = [figure + DERATES[side] * (value - at_load) for value in values]
            shift = figure - at_load
        else:
            continue
        lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in new) + match.group(3)
        changed += 1
        if abs(shift) >= abs(largest[0]):
            largest = (shift, f"{pin} {kind} {table}")
    with open(view + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(view + ".new", view)
    return changed, largest


def main():
    parser = argparse.ArgumentParser(description="Arcs of the cluster's views that meet a partition, from flat timing")
    parser.add_argument("--corner", required=True, choices=sorted(FLAT_CORNERS))
    parser.add_argument("--views", default="build/handoff/cluster")
    parser.add_argument("--listings", default="build/cluster/objects/asap7/spmv_cluster/base/views",
                        help="folder of the views sessions' partition_arcs_CORNER_SIDE.txt")
    parser.add_argument("--partition-netlist", default="build/partition/results/asap7/spmv_partition/base/6_final.v")
    parser.add_argument("--partition-spef", default="build/partition/results/asap7/spmv_partition/base/6_final.spef")
    parser.add_argument("--cluster-netlist", default="build/cluster/results/asap7/spmv_cluster/base/6_final.v")
    parser.add_argument("--cluster-spef", default="build/cluster/results/asap7/spmv_cluster/base/6_final.spef")
    parser.add_argument("--work", help="work folder, by default flat_CORNER in the listings' folder")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    try:
        corner = FLAT_CORNERS[args.corner]
        listings = path(args.listings)
        arcs = set()
        for side in port_arcs.SIDES:
            arcs |= read_listing(need(os.path.join(listings, f"partition_arcs_{args.corner}_{side}.txt"),
                                      "list of arcs that meet a partition"))
        views = {side: need(os.path.join(args.views, f"spmv_cluster_{args.corner}_{side}.lib"), f"{side} view")
                 for side in port_arcs.SIDES}
        if not arcs:
            say(f"{args.corner}: no arc meets a partition")
            return 0
        args.work = path(args.work) if args.work else os.path.join(listings, f"flat_{args.corner}")
        os.makedirs(args.work, exist_ok=True)
        arc_list = os.path.join(args.work, "arcs.txt")
        with open(arc_list, "w") as handle:
            for kind, clock, port in sorted(arcs):
                handle.write(f"{kind} {clock} {{{port}}}\n")
        say(f"{args.corner}: {len(arcs)} arcs meet a partition: "
            f"{', '.join(port for _, _, port in sorted(arcs, key=lambda arc: arc[2])[:10])}")
        lists = flat_timing.library_lists()
        libraries = flat_timing.corner_libraries(corner, lists, args.work)
        flat, _ = port_arcs.run_session(args, "flat", corner, {
            "libs": port_arcs.tcl_list(libraries),
            "netlists": port_arcs.tcl_list([need(args.partition_netlist, "partition netlist"),
                                            need(args.cluster_netlist, "cluster netlist")]),
            "top": "spmv_cluster",
            "derate": "1",
            "unlisted": "0",
            "partition_spef": "{" + flat_timing.readable_spef(
                need(args.partition_spef, "partition SPEF"), os.path.join(args.work, "spef", "partition.spef")) + "}",
            "cluster_spef": "{" + flat_timing.readable_spef(
                need(args.cluster_spef, "cluster SPEF"), os.path.join(args.work, "spef", "cluster.spef")) + "}",
        }, arc_list)
        for side, view in views.items():
            changed, (shift, where) = patch(view, side, arcs, flat)
            say(f"{args.corner} {side}: {changed} tables from flat timing, largest change {shift:+.1f} ps ({where})")
    except CannotRun as error:
        say(f"FAIL cannot run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
