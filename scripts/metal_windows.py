#!/usr/bin/env python3
"""DRC windows that a metal-only change touches, and the runs that drew them.

Usage: metal_windows.py --base BASE.def --changed METAL.def --nets NETS.txt
                        [--lef TECH.lef] [--draws 12] RUN_FOLDER [RUN_FOLDER ..]

The regular wiring of every net in the list is read from both DEFs: path
segments with the layer's width and half-width end extensions (the width of
the net's nondefault rule unless the segment is TAPER), vias as the union of
their LEF rectangles, and RECT patches. A shape in one DEF alone is added or
removed. Every other net is compared as text, and any whose wiring differs
is named, since its windows are not in the table.

The sign-off deck splits the die's bounding box into ceil(width / 10 um) by
ceil(height / 10 um) equal windows from its lower left corner, so on the
derivative a window is 9.889 x 9.677 um. A shape belongs to each window that
it overlaps with some area. A clip holds the shapes that reach into its
window and about 1.5 um around it, whole, together with the die outline and
full-length wires, so the centre of its overall bounding box is the die's
and cannot name the window. A clip is placed instead by its shapes under
1 um: the window, grown by 1.5 um, that holds the most of their centres, and
of two that hold as many, the one with less of the die in it. A clip with
under 100 such shapes in every window (the notch, or a few cells picked up
far from the window) is listed as not placed, so its window counts as not
drawn. Two clips of one run in the same window stop the script. Runs under
the klayout Python."""
import argparse
import collections
import glob
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
CLIP_MARGIN_UM = 1.5
SMALL_SHAPE_UM = 1.0
MIN_CLIP_SHAPES = 100
CLIP_GRID = None

NUMBER = r"(-?\d+)"
COORD = r"(-?\d+|\*)"
PATH_LINE = re.compile(
    r"^(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( " + NUMBER + " " + NUMBER + r" \)"
    r"(?: \( " + COORD + " " + COORD + r" \))?"
    r"(?: RECT \( " + NUMBER + " " + NUMBER + " " + NUMBER + " " + NUMBER + r" \)| ([A-Za-z]\w*))?"
    r"( ;)?$")


def fail(message):
    sys.exit(f"metal_windows: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# TECH LEF

def read_lef(path):
    """Routing widths and via rectangles, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Property strings hold WIDTH statements of their own.
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)

    widths = {}
    cut_layers = set()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"\bTYPE\s+CUT\b", body):
            cut_layers.add(name)
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not width:
            fail(f"{path}: routing layer {name} has no WIDTH")
        widths[name] = float(width.group(1))

    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        rects = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
        if rects:
            vias[name] = rects

    if not widths or not vias:
        fail(f"{path}: no routing layers or no vias")
    return widths, vias, cut_layers


# DEF NETS

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die_text = None
        self.die_points = None
        self.rules = collections.defaultdict(dict)
        self.nets = {}        # unescaped name -> (DEF name, routing lines)
        self.digests = {}     # unescaped name -> digest of routing text


def read_def(path, wanted):
    """Header figures, every net's routing digest and the wanted nets' lines."""
    design = Design(path)
    section = None
    rule = None
    name = None
    lines = []
    digest = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    def close_net():
        design.digests[key] = digest.hexdigest()
        if key in wanted:
            if key in design.nets:
                fail(f"{path}: two nets read as {key}")
            design.nets[key] = (name, lines)

    with handle:
        for number, raw in enumerate(handle, 1):
            line = " ".join(raw.split())
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design.die_text = line
                    design.die_points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                elif line.startswith("NONDEFAULTRULES"):
                    section = "rules"
                elif re.match(r"NETS \d+ ;$", line):
                    section = "nets"
                continue

            if section == "rules":
                if line == "END NONDEFAULTRULES":
                    section = None
                elif line.startswith("- "):
                    rule = line.split()[1]
                else:
                    width = re.match(r"\+ LAYER (\S+) WIDTH (\d+)", line)
                    if width:
                        design.rules[rule][width.group(1)] = int(width.group(2))
                continue

            # NETS section
            if line == "END NETS":
                if name is not None:
                    fail(f"{path}:{number}: net {name} has no closing semicolon")
                break
            if line.startswith("- "):
                if name is not None:
                    fail(f"{path}:{number}: net {name} has no closing semicolon")
                name = line.split()[1]
                key = unescape(name)
                lines = [(number, line)]
                digest = hashlib.sha1()
            elif name is None:
                fail(f"{path}:{number}: line outside a net: {raw.strip()}")
            else:
                lines.append((number, line))
                if line.startswith("+ ROUTED") or line.startswith("NEW"):
                    digest.update(line.encode() + b"\n")
            if line.endswith(";"):
                close_net()
                name = None

    if design.units is None or not design.die_points or section != "nets":
        fail(f"{path}: no UNITS, DIEAREA or NETS section")
    return design


def net_shapes(design, key, widths, vias):
    """Wires, vias and patches of one net, in DEF units."""
    name, lines = design.nets[key]
    scale = design.units
    header = " ".join(text for _, text in lines if not (text.startswith("+ ROUTED") or text.startswith("NEW")))
    rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    rule = {}
    if rule_name:
        rule = design.rules.get(rule_name.group(1))
        if not rule:
            fail(f"{design.path}: net {name} names rule {rule_name.group(1)}, which the DEF does not define")
    wiring = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b", header)
    if wiring:
        fail(f"{design.path}: net {name} has {wiring.group(1)} wiring on a line that is not read")

    shapes = []
    for number, text in lines:
        if not (text.startswith("+ ROUTED") or text.startswith("NEW")):
            continue
        match = PATH_LINE.match(text)
        if not match:
            fail(f"{design.path}:{number}: cannot read routing of {name}: {text}")
        layer, taper, x1, y1, x2, y2, rx1, ry1, rx2, ry2, via, _ = match.groups()
        if layer not in widths:
            fail(f"{design.path}:{number}: layer {layer} is not a routing layer of the LEF")
        x1, y1 = int(x1), int(y1)
        x, y = x1, y1

        if x2 is not None:
            x = x1 if x2 == "*" else int(x2)
            y = y1 if y2 == "*" else int(y2)
            if x != x1 and y != y1:
                fail(f"{design.path}:{number}: diagonal segment in {name}")
            if layer in rule and not taper:
                width = rule[layer]
            else:
                width = round(widths[layer] * scale)
            half = width // 2
            box = (min(x1, x) - half, min(y1, y) - half, max(x1, x) + half, max(y1, y) + half)
            length = abs(x - x1) + abs(y - y1)
            shapes.append(("wire", layer, box, length))

        if rx1 is not None:
            box = (x + int(rx1), y + int(ry1), x + int(rx2), y + int(ry2))
            shapes.append(("patch", layer, box, 0))
        elif via is not None:
            if via not in vias:
                fail(f"{design.path}:{number}: via {via} of {name} is not a LEF via")
            rects = [(lay, (round(a * scale), round(b * scale), round(c * scale), round(d * scale)))
                     for lay, (a, b, c, d) in vias[via]]
            box = (x + min(r[1][0] for r in rects), y + min(r[1][1] for r in rects),
                   x + max(r[1][2] for r in rects), y + max(r[1][3] for r in rects))
            shapes.append(("via", via, box, 0))
        elif x2 is None:
            fail(f"{design.path}:{number}: routing of {name} is a lone point: {text}")
    return shapes


# WINDOW GRID

class Grid:
    def __init__(self, design):
        points = design.die_points
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        scale = design.units
        self.die = db.DPolygon([db.DPoint(x / scale, y / scale) for x, y in points])
        self.box = self.die.bbox()
        self.columns = math.ceil(self.box.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.box.height() / WINDOW_UM - 1e-9)
        self.pitch_x = self.box.width() / self.columns
        self.pitch_y = self.box.height() / self.rows
        self.scale = scale

    def window_box(self, column, row):
        left = self.box.left + column * self.pitch_x
        bottom = self.box.bottom + row * self.pitch_y
        return db.DBox(left, bottom, left + self.pitch_x, bottom + self.pitch_y)

    def span(self, low, high, origin, pitch, count):
        first = math.floor((low - origin) / pitch)
        last = math.ceil((high - origin) / pitch) - 1
        return range(max(first, 0), min(last, count - 1) + 1)

    def windows_of(self, box):
        """Windows that a DEF-unit box overlaps with some area."""
        x1, y1, x2, y2 = (value / self.scale for value in box)
        columns = self.span(x1, x2, self.box.left, self.pitch_x, self.columns)
        rows = self.span(y1, y2, self.box.bottom, self.pitch_y, self.rows)
        return [(column, row) for column in columns for row in rows]

    def grown(self, column, row):
        return self.window_box(column, row).enlarged(CLIP_MARGIN_UM, CLIP_MARGIN_UM)

    def die_area(self, box):
        """Area of the die inside a box, in um2."""
        return (db.Region(self.die.to_itype(0.001)) & db.Region(box.to_itype(0.001))).area() * 1e-6


# RUN FOLDERS

def clip_counts(path):
    """Count of a clip's small shapes by the grown windows that hold their centres."""
    grid = CLIP_GRID
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = int(round(SMALL_SHAPE_UM / layout.dbu))
    small = db.Region()
    small.merged_semantics = False
    for index in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        small += shapes.with_bbox_max(0, limit, False)
    counts = collections.Counter()
    margin = CLIP_MARGIN_UM / layout.dbu
    left, bottom = grid.box.left / layout.dbu, grid.box.bottom / layout.dbu
    pitch_x, pitch_y = grid.pitch_x / layout.dbu, grid.pitch_y / layout.dbu
    for polygon in small.each():
        box = polygon.bbox()
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        columns = grid.span(x - margin, x + margin, left, pitch_x, grid.columns)
        rows = grid.span(y - margin, y + margin, bottom, pitch_y, grid.rows)
        for column in columns:
            for row in rows:
                counts[(column, row)] += 1
    return path, dict(counts)


def place(grid, counts):
    """The window that holds most of a clip; of two that tie, the one with less die in it."""
    if max(counts.values(), default=0) < MIN_CLIP_SHAPES:
        return "sparse"
    ranked = sorted(((-count, grid.die_area(grid.grown(*window)), window) for window, count in counts.items()))
    if len(ranked) > 1 and ranked[0][:2] == ranked[1][:2]:
        return None
    return ranked[0][2]


def clip_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_runs(folders, grid, jobs):
    for folder in folders:
        report = os.path.join(folder, "report.json")
        clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not os.path.isfile(report) or not clips:
            fail(f"{folder} holds no report.json or no drc/window*.gds")
        try:
            json.load(open(report))
        except (OSError, ValueError) as error:
            fail(f"cannot read {report}: {error}")

    work = [clip for folder in folders for clip in glob.glob(os.path.join(folder, "drc", "window*.gds"))]
    # The workers are forked and find the grid as a global, since klayout objects do not pickle.
    global CLIP_GRID
    CLIP_GRID = grid
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        counts = dict(pool.map(clip_counts, work, chunksize=4))

    drawn = {}
    for folder in folders:
        label = os.path.basename(os.path.normpath(folder))
        placed = {}
        sparse = []
        for clip in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=clip_number):
            window = place(grid, counts[clip])
            if window == "sparse":
                sparse.append(os.path.basename(clip))
                continue
            if window is None:
                fail(f"{clip} matches two windows equally")
            if window in placed:
                fail(f"{clip} and {placed[window]} both fall in window {window}")
            placed[window] = clip
        drawn[label] = set(placed)
        print(f"{label}: {len(placed) + len(sparse)} clips, {len(placed)} placed")
        if sparse:
            print(f"  not placed, under {MIN_CLIP_SHAPES} small shapes in any window: " + " ".join(sparse))
    return drawn


# RECORD

def net_list(path):
    try:
        names = [line.strip() for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = [unescape(name) for name in names if name and not name.startswith("#")]
    if not names:
        fail(f"{path} names no net")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base layout's routed DEF")
    parser.add_argument("--changed", required=True, help="the metal-only change's routed DEF")
    parser.add_argument("--nets", required=True, help="rerouted nets, one DEF name a line")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--draws", type=int, default=12, help="runs after which an undrawn window counts as unchecked")
    parser.add_argument("--jobs", type=int, default=4, help="processes that read the clips")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    widths, vias, cut_layers = read_lef(args.lef)
    names = net_list(args.nets)
    wanted = set(names)
    base = read_def(args.base, wanted)
    changed = read_def(args.changed, wanted)
    # Nets that the change took out (links whose driver it took) are
    # counted as removed.
    gone = sorted(set(base.digests) - set(changed.digests) - wanted)
    if gone:
        print(f"nets of the base that the change took out: {len(gone)}: " + " ".join(gone))
        names = names + gone
        wanted = set(names)
        base = read_def(args.base, wanted)
    if base.units != changed.units or base.die_text != changed.die_text:
        fail("the two DEFs differ in UNITS or DIEAREA, which a metal-only change keeps")
    grid = Grid(base)
    scale = base.units

    # shape differences
    added = collections.Counter()
    removed = collections.Counter()
    lengths = collections.defaultdict(lambda: [0, 0])
    via_counts = collections.defaultdict(lambda: [0, 0])
    for key in names:
        if key not in base.nets and key not in changed.nets:
            fail(f"net {key} is in neither DEF")
        for design in (base, changed):
            if key not in design.nets:
                print(f"note: net {key} has no entry in {design.path}")
        old = collections.Counter(net_shapes(base, key, widths, vias) if key in base.nets else [])
        new = collections.Counter(net_shapes(changed, key, widths, vias) if key in changed.nets else [])
        for shape, count in (new - old).items():
            added[(key,) + shape] += count
        for shape, count in (old - new).items():
            removed[(key,) + shape] += count

    # A shape that one net loses and another gains at the same place (a via
    # or wire of a pin that the change moves to another net) changes no
    # mask; it is counted apart.
    added_shapes = collections.Counter()
    removed_shapes = collections.Counter()
    for key, count in added.items():
        added_shapes[key[1:]] += count
    for key, count in removed.items():
        removed_shapes[key[1:]] += count
    moved = added_shapes & removed_shapes
    for side in (added, removed):
        left = collections.Counter(moved)
        for key in sorted(side):
            take = min(left[key[1:]], side[key])
            if take:
                side[key] -= take
                left[key[1:]] -= take
                if not side[key]:
                    del side[key]
    print(f"shapes moved between nets in place (no mask change): {sum(moved.values())}")

    via_layer = {name: next((layer for layer, _ in rects if layer in cut_layers), name) for name, rects in vias.items()}
    masks = set()
    windows = collections.defaultdict(lambda: {"added": 0, "removed": 0, "layers": set(), "nets": set()})
    for side, shapes in (("added", added), ("removed", removed)):
        column = 0 if side == "added" else 1
        for (net, kind, layer, box, length), count in shapes.items():
            if kind == "wire":
                lengths[layer][column] += length * count
            if kind == "via":
                via_counts[layer][column] += count
                masks.update(rect_layer for rect_layer, _ in vias[layer])
            else:
                masks.add(layer)
            for window in grid.windows_of(box):
                record = windows[window]
                record[side] += count
                record["layers"].add(via_layer.get(layer, layer))
                record["nets"].add(net)

    # outside the list
    outside = sorted(key for key in set(base.digests) | set(changed.digests)
                     if key not in wanted and base.digests.get(key) != changed.digests.get(key))

    drawn = read_runs(args.runs, grid, args.jobs)

    # table
    print()
    print(f"grid: {grid.columns} x {grid.rows} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um "
          f"from ({grid.box.left:g}, {grid.box.bottom:g})")
    print(f"{'window':>8}  {'box (um)':<34} {'added':>5} {'removed':>7}  {'layers':<16} {'nets':<30} drawn by")
    for window in sorted(windows, key=lambda item: (item[1], item[0])):
        record = windows[window]
        box = grid.window_box(*window)
        runs = [label for label, places in drawn.items() if window in places]
        print(f"{window[0]:>3},{window[1]:<4}  "
              f"({box.left:7.3f},{box.bottom:7.3f};{box.right:7.3f},{box.top:7.3f}) "
              f"{record['added']:>5} {record['removed']:>7}  {' '.join(sorted(record['layers'])):<16} "
              f"{' '.join(sorted(record['nets'])):<30} {' '.join(runs) if runs else '-'}")

    # summary
    touched = set(windows)
    seen = {window for window in touched if any(window in places for places in drawn.values())}
    missing = sorted(touched - seen, key=lambda item: (item[1], item[0]))
    print()
    print(f"windows touched: {len(touched)}, drawn at least once: {len(seen)} in {len(drawn)} runs")
    if missing:
        state = "not checked by the deck" if len(drawn) >= args.draws else "not yet drawn"
        print(f"{state} ({len(missing)}): " + " ".join(f"{c},{r}" for c, r in missing))
    print()
    print(f"{'layer':<8} {'added um':>10} {'removed um':>11}")
    for layer in sorted(lengths, key=lambda name: list(widths).index(name)):
        print(f"{layer:<8} {lengths[layer][0] / scale:>10.3f} {lengths[layer][1] / scale:>11.3f}")
    print(f"{'via':<8} {'added':>10} {'removed':>11}")
    for name in sorted(via_counts):
        print(f"{name + ' ' + via_layer[name]:<8} {via_counts[name][0]:>10} {via_counts[name][1]:>11}")
    print("masks touched: " + (" ".join(sorted(masks)) if masks else "none"))
    patches = sum(count for shape, count in added.items() if shape[1] == "patch"), \
        sum(count for shape, count in removed.items() if shape[1] == "patch")
    print(f"patches added {patches[0]}, removed {patches[1]}")
    if outside:
        print(f"nets outside the list whose wiring differs ({len(outside)}), their windows not above: "
              + " ".join(outside[:20]) + (" .." if len(outside) > 20 else ""))
    else:
        print("every net outside the list has the same wiring text in both DEFs")


if __name__ == "__main__":
    main()
