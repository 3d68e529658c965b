#!/usr/bin/env python3
"""Windows that the sign-off command's DRC drew, over several runs of a level.

Usage: drc_windows.py --def FINAL.def RUN_FOLDER [RUN_FOLDER ..]

Each run's drc folder holds one GDS clip for each window that it drew. A
window is known by what its clip holds: the box and shape count of every
layer, so the same window drawn by two runs counts once. Each run's judged
markers and the markers in rules that stock blocks break too are the drc
figures of its report.json. A run folder without window clips, a report or
those figures stops the script. The deck tiles the die's bounding box in
10 um windows from its lower left corner; those wholly inside the notch of
the L hold no shape of the block, so both counts are given. Runs under the
klayout Python."""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    parts = []
    for index in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
        region = db.Region(top.begin_shapes_rec(index))
        if region.count():
            parts.append((str(layout.get_info(index)), region.count(), str(region.bbox())))
    return tuple(parts)


WINDOW_UM = 10.0


def die_windows(def_path):
    """Windows of the bounding box, and those that overlap the die polygon."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        sys.exit(f"drc_windows: {def_path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    die = db.DPolygon([db.DPoint(x, y) for x, y in points])
    box = die.bbox()
    columns = math.ceil(box.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(box.height() / WINDOW_UM - 1e-9)
    region = db.Region(die.to_itype(0.001))
    inside = 0
    for column in range(columns):
        for row in range(rows):
            x = box.left + column * WINDOW_UM
            y = box.bottom + row * WINDOW_UM
            window = db.DBox(x, y, min(x + WINDOW_UM, box.right), min(y + WINDOW_UM, box.top))
            if not (region & db.Region(window.to_itype(0.001))).is_empty():
                inside += 1
    return columns * rows, inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF, for its outline")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    windows, block_windows = die_windows(args.def_path)
    union = set()
    for run in args.runs:
        folder = os.path.join(run, "drc")
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        report = os.path.join(run, "report.json")
        if not clips or not os.path.exists(report):
            sys.exit(f"drc_windows: {run} holds no window clips or no report.json")
        figures = json.load(open(report)).get("figures", {})
        if "drc_violations" not in figures or "drc_stock_markers" not in figures:
            sys.exit(f"drc_windows: {report} has no drc figures")
        drawn = {signature(clip) for clip in clips}
        new = len(drawn - union)
        union |= drawn
        print(f"{run}: {len(clips)} windows drawn, {new} not drawn before, "
              f"{figures['drc_violations']:g} markers, {figures['drc_stock_markers']:g} in stock rules")
    print(f"drawn at least once: {len(union)} of the box's {windows} windows ({100.0 * len(union) / windows:.1f}%), "
          f"of the {block_windows} that hold the block ({100.0 * len(union) / block_windows:.1f}%)")


if __name__ == "__main__":
    main()
