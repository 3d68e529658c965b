#!/usr/bin/env python3
"""Windows that the sign-off command's DRC drew, over several runs of a level.

Usage: drc_windows.py --windows 825 RUN_FOLDER [RUN_FOLDER ..]

Each run's drc folder holds one GDS clip for each window that it drew. A
window is known by what its clip holds: the box and shape count of every
layer, so the same window drawn by two runs counts once. Each run's judged
markers and the markers in rules that stock blocks break too are the drc
figures of its report.json. A run folder without window clips, a report or
those figures stops the script. Runs under the klayout Python."""
import argparse
import glob
import json
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, required=True, help="windows of the die")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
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
    print(f"drawn at least once: {len(union)} of {args.windows} windows ({100.0 * len(union) / args.windows:.1f}%)")


if __name__ == "__main__":
    main()
