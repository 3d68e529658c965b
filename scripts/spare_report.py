#!/usr/bin/env python3
"""Spare cell report of a placed or routed DEF, with the distance rule."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare report: no COMPONENTS in {path}")
    cells = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if not place:
            sys.exit(f"spare report: {match.group(1)} is not placed")
        cells.append((match.group(1).replace("\\", ""), match.group(2),
                      int(place.group(1)) / units, int(place.group(2)) / units))
    pins = {}
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", pin_section.group(1), re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        if place:
            pins[match.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return points, cells, pins, text


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", help="scan chain table of the layout")
    parser.add_argument("--anchor", action="append", default=[], help="RTL name of an entry register")
    parser.add_argument("--port", action="append", default=[], help="a port whose buffer is measured")
    parser.add_argument("--max-distance", type=float, required=True, help="um from any cell to its nearest cluster")
    parser.add_argument("--max-anchor-distance", type=float, required=True, help="um from an entry register")
    parser.add_argument("--max-path-gap", type=float, required=True, help="um between clusters along the entry path")
    parser.add_argument("--drop-cluster", type=int, action="append", default=[], help="leave a cluster out")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells, pins, text = read_def(args.def_file)
    failed = []

    # CLUSTERS
    members = defaultdict(list)
    logic = []
    macro_area = 0.0
    by_type = Counter()
    spare_area = 0.0
    cell_area = 0.0
    for name, master, x, y in cells:
        if master not in sizes:
            sys.exit(f"spare report: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
            continue
        if PHYSICAL.match(master):
            continue
        cell_area += width * height
        match = SPARE.match(name)
        if match:
            if int(match.group(1)) in args.drop_cluster:
                continue
            members[int(match.group(1))].append((x + width / 2, y + height / 2))
            by_type[master] += 1
            spare_area += width * height
        else:
            logic.append((name, x + width / 2, y + height / 2))
    if not members:
        sys.exit("spare report: no spare cells")
    centres = {cluster: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for cluster, places in members.items()}
    free_area = polygon_area(die) - macro_area

    print(f"clusters {len(centres)}")
    print(f"spare cells {sum(by_type.values())}, {spare_area:.1f} um2")
    for master, count in sorted(by_type.items()):
        print(f"  {master:24s} {count}")
    print(f"cell area {cell_area:.1f} um2 of {free_area:.1f} um2 free: utilization {100 * cell_area / free_area:.2f}%, "
          f"spares {100 * spare_area / free_area:.2f} points")

    # DISTANCE RULE
    def nearest(x, y):
        return min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())

    worst = (0.0, None, None)
    for name, x, y in logic:
        distance, cluster = nearest(x, y)
        if distance > worst[0]:
            worst = (distance, name, cluster)
    print(f"largest distance from a cell to its nearest cluster {worst[0]:.1f} um ({worst[1]}, cluster {worst[2]}), "
          f"limit {args.max_distance:.1f} um")
    if worst[0] > args.max_distance:
        failed.append("distance")

    # ENTRY POINTS
    places = {}
    for anchor in args.anchor:
        found = [(x, y) for name, x, y in logic if name.split("$")[0] == anchor]
        if len(found) != 1:
            sys.exit(f"spare report: {len(found)} registers named {anchor}")
        places[anchor] = found[0]
        distance, cluster = nearest(*found[0])
        print(f"entry {anchor}: nearest cluster {cluster} at {distance:.1f} um, limit {args.max_anchor_distance:.1f} um")
        if distance > args.max_anchor_distance:
            failed.append(f"entry {anchor}")
    if len(places) >= 2:
        (x1, y1), (x2, y2) = list(places.values())[:2]
        steps = int(math.hypot(x2 - x1, y2 - y1)) + 1
        gap = max(nearest(x1 + (x2 - x1) * k / steps, y1 + (y2 - y1) * k / steps)[0] for k in range(steps + 1))
        print(f"entry path {math.hypot(x2 - x1, y2 - y1):.1f} um straight, {abs(x2 - x1) + abs(y2 - y1):.1f} um "
              f"Manhattan; clusters at most {2 * gap:.1f} um apart along it, limit {args.max_path_gap:.1f} um")
        if 2 * gap > args.max_path_gap:
            failed.append("entry path")
    for port in args.port:
        if port not in pins:
            sys.exit(f"spare report: no pin {port}")
        net = re.search(r"^\s*-\s+\S+\s+\(\s*PIN\s+" + re.escape(port) + r"\s*\)(.*?);", text, re.M | re.S)
        loads = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(1).split("+")[0]) if net else []
        if not loads:
            print(f"port {port}: no buffer")
            failed.append(f"port {port}")
            continue
        px, py = pins[port]
        for inst, pin in loads:
            place = [(x, y) for name, x, y in logic if name == inst.replace("\\", "")]
            print(f"port {port}: {inst} {pin} at {math.hypot(place[0][0] - px, place[0][1] - py):.1f} um from the pin")

    # CHAINS
    if args.chains:
        lengths = Counter(line.split("\t")[0] for line in open(args.chains).read().splitlines()[1:] if line)
        spares = sum(1 for line in open(args.chains).read().splitlines()[1:] if SPARE.match(line.split("\t")[2]))
        print(f"scan chains {len(lengths)}, {min(lengths.values())} to {max(lengths.values())} flops, "
              f"{spares} spare flops on them")

    if failed:
        print(f"FAIL: {', '.join(failed)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
