#!/usr/bin/env python3
"""Hold a routed DEF's wiring while a few nets are routed, and splice them back.

With --base, each cell pin of a changed net that has a VIA12 in the base
(on whatever net the pin was then) is replaced in the scratch DEF by a
landing: a one-pin block whose pin is that via's M2 enclosure, with the M2
wiring that joins it in the base where all the pins it joins stay on one
net, placed where they are. The router then reaches the pin through the
base's own via, and the splice puts the via and the M2 shapes back into the
net's wiring, so that M1, which holds only the VIA12s' enclosures on signal
nets, keeps its shapes."""
import argparse
import collections
import json
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def sections(text):
    """Split a DEF into the text before NETS, the net entries and the text after."""
    start = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("metal def: no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for entry in re.split(r"(?<=;)\s*\n(?=\s*-\s)", body.strip("\n")):
        match = NET_START.match(entry)
        if not match:
            sys.exit(f"metal def: unparsed net entry {entry[:80]!r}")
        entries.append((unescape(match.group(1)), entry.rstrip()))
    if len(entries) != int(start.group(1)):
        sys.exit(f"metal def: {len(entries)} nets read, the section declares {start.group(1)}")
    return text[:start.start()], entries, text[end.end():]


def unescape(name):
    return name.replace("\\", "")


def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                if width:
                    widths[match.group(1)] = float(width.group(1))
    return widths


# REGULAR TO SPECIAL WIRING
# Each path of the router's wiring is a layer, one or two points, and a via
# or a patch at its end. A regular wire runs half its width past its end
# points, so the special copy is drawn that much longer.
PATH = re.compile(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                  r"(?:\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\))?"
                  r"(?:\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\s+(\w+))?\s*(?=NEW|;|$)")


def special_wiring(entry, widths, units):
    head, routed, wiring = entry.partition("+ ROUTED")
    if not routed:
        return None
    # Special nets take no non-default rule; the wiring keeps its widths.
    head = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", head)
    wiring = routed + wiring.rstrip().rstrip(";")
    paths, rects, at = [], [], 0
    for match in PATH.finditer(wiring):
        if wiring[at:match.start()].strip():
            sys.exit(f"metal def: unparsed wiring {wiring[at:match.start()][:80]!r}")
        at = match.end()
        layer, x1, y1, x2, y2, r1, r2, r3, r4, via = match.groups()
        x1, y1 = int(x1), int(y1)
        width = round(widths[layer] * units)
        half = width // 2
        if x2 is not None:
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2:
                left, right = sorted((x1, x2))
                paths.append(f"{layer} {width} ( {left - half} {y1} ) ( {right + half} {y1} )")
            elif x1 == x2:
                low, high = sorted((y1, y2))
                paths.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
            else:
                sys.exit(f"metal def: a diagonal wire in {head[:60]!r}")
            x1, y1 = x2, y2
        if via:
            paths.append(f"{layer} {width} ( {x1} {y1} ) {via}")
        elif r1 is not None:
            rects.append(f"+ RECT {layer} ( {x1 + int(r1)} {y1 + int(r2)} ) ( {x1 + int(r3)} {y1 + int(r4)} )")
    if wiring[at:].strip():
        sys.exit(f"metal def: unparsed wiring {wiring[at:][:80]!r}")
    lines = []
    if paths:
        lines.append("+ ROUTED " + paths[0])
        lines.extend("NEW " + path for path in paths[1:])
    lines.extend(rects)
    return head.rstrip() + "\n      " + "\n      ".join(lines) + " ;"


# LANDINGS
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
M1_VIA = re.compile(r"(?:\+ ROUTED|NEW)\s+M1\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
LANDING_MASTER = "METAL_LANDING"


def connections(entry):
    """The (instance, pin) pairs of a net entry, ports left out."""
    head = entry.split("+ ROUTED", 1)[0]
    head = re.split(r"\s\+\s", head, 1)[0]
    return [(inst, pin) for inst, pin in CONNECTION.findall(head) if inst != "PIN"]


def cell_pins(lef_paths):
    """M1 rectangles of every signal pin, and the size, of each cell (microns)."""
    cells = {}
    for path in lef_paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "pins": collections.defaultdict(list), "m2": set()}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer == "M1":
                cells[macro]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "RECT" and pin is not None and layer == "M2":
                cells[macro]["m2"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return cells


def placed_rects(cell, x, y, orient, units):
    """A cell pin's rectangles in DEF units for a placed instance."""
    width, height = (round(v * units) for v in cell["size"])
    def place(rect):
        x1, y1, x2, y2 = (round(v * units) for v in rect)
        if orient in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        if orient in ("FS", "S"):
            y1, y2 = height - y2, height - y1
        if orient not in ("N", "FN", "FS", "S"):
            sys.exit(f"metal def: orientation {orient} is not handled")
        return (x + x1, y + y1, x + x2, y + y2)
    return place


def via_rect(lef_paths, via, layer):
    for path in lef_paths:
        text = open(path).read()
        match = re.search(rf"^VIA\s+{via}\b(.*?)^END\s+{via}", text, re.M | re.S)
        if match:
            rect = re.search(rf"LAYER\s+{layer}\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match.group(1))
            return tuple(float(v) for v in rect.groups())
    sys.exit(f"metal def: no via {via} in the LEFs")


def tech_vias(lef_paths, units):
    """Each tech via's rectangles by layer, in DEF units about its origin."""
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
            shapes = collections.defaultdict(list)
            for layer, body in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", match.group(2), re.S):
                for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body):
                    shapes[layer].append(tuple(round(float(v) * units) for v in rect))
            vias[match.group(1)] = shapes
    return vias


def m2_wiring(entry, widths, vias, units, name):
    """A net's M2 items: wires (centre line and rectangle), patches, and the
    M2 sides of its vias, with the points of its VIA12s."""
    wiring = entry.partition("+ ROUTED")
    if not wiring[1]:
        return [], []
    wiring = wiring[1] + wiring[2].rstrip().rstrip(";")
    items, pads, at = [], [], 0
    for match in PATH.finditer(wiring):
        if wiring[at:match.start()].strip():
            sys.exit(f"metal def: unparsed wiring in {name}: {wiring[at:match.start()][:80]!r}")
        at = match.end()
        layer, x1, y1, x2, y2, r1, r2, r3, r4, via = match.groups()
        x1, y1 = int(x1), int(y1)
        if x2 is not None:
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if layer == "M2":
                half = round(widths["M2"] * units) // 2
                items.append({"kind": "wire", "points": ((x1, y1), (x2, y2)),
                              "rect": (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)})
            x1, y1 = x2, y2
        if r1 is not None and layer == "M2":
            items.append({"kind": "patch", "points": ((x1, y1),), "offsets": (int(r1), int(r2), int(r3), int(r4)),
                          "rect": (x1 + int(r1), y1 + int(r2), x1 + int(r3), y1 + int(r4))})
        if via:
            if via not in vias:
                sys.exit(f"metal def: via {via} of {name} is not a tech via")
            for r in vias[via].get("M2", []):
                items.append({"kind": "via", "via": via, "points": ((x1, y1),),
                              "offsets": r, "rect": (x1 + r[0], y1 + r[1], x1 + r[2], y1 + r[3])})
            if "M1" in vias[via]:
                pads.append((via, x1, y1))
    return items, pads


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def m2_groups(rects):
    """Rectangles joined by touching, as lists of indices."""
    parent = list(range(len(rects)))
    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i
    order = sorted(range(len(rects)), key=lambda i: rects[i][0])
    for k, i in enumerate(order):
        for j in order[k + 1:]:
            if rects[j][0] > rects[i][2]:
                break
            if touching(rects[i], rects[j]):
                parent[find(i)] = find(j)
    groups = collections.defaultdict(list)
    for i in range(len(rects)):
        groups[find(i)].append(i)
    return list(groups.values())


def find_landings(base_text, entries, changed, cells, vias, widths, units):
    """The landings of the changed nets' cell pins. A VIA12 that the base has
    on a pin lands the pin; the M2 wiring that joins it in the base, up to
    where it leaves M2, comes with it when every pin that this wiring joins
    stays on one net, since the base's shapes stand clear of their
    neighbours as a whole and a via's enclosure alone may not."""
    new_net = {}
    for name, entry in entries:
        if name in changed:
            for conn in connections(entry):
                new_net[conn] = name
    components = {}
    start = re.search(r"^COMPONENTS\s+\d+\s*;\s*$", base_text, re.M)
    end = re.search(r"^END COMPONENTS\s*$", base_text, re.M)
    for match in COMPONENT.finditer(base_text, start.end(), end.start()):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    _, base_entries, _ = sections(base_text)
    landings = []
    for name, entry in base_entries:
        conns = connections(entry)
        if not any(conn in new_net for conn in conns):
            continue
        pins = []
        for inst, pin in conns:
            master, x, y, orient = components[inst]
            if master not in cells or pin not in cells[master]["pins"]:
                continue
            place = placed_rects(cells[master], x, y, orient, units)
            pins.append(((inst, pin), [place(r) for r in cells[master]["pins"][pin]]))
        items, pads = m2_wiring(entry, widths, vias, units, name)
        rects = [item["rect"] for item in items]
        owner = {}
        for via, vx, vy in pads:
            owners = [conn for conn, shapes in pins
                      if any(r[0] <= vx <= r[2] and r[1] <= vy <= r[3] for r in shapes)]
            if len(owners) != 1:
                sys.exit(f"metal def: {via} at ({vx}, {vy}) on {name} lies on {len(owners)} pins")
            owner[(via, vx, vy)] = owners[0]
        pad_rect = {}
        for via, vx, vy in pads:
            r = vias[via]["M2"][0]
            pad_rect[(via, vx, vy)] = (vx + r[0], vy + r[1], vx + r[2], vy + r[3])
        for group in m2_groups(rects):
            shapes = [rects[i] for i in group]
            members = [items[i] for i in group]
            inside = [p for p in pads if pad_rect[p] in shapes]
            if not inside:
                continue
            nets = {new_net.get(owner[p]) for p in inside}
            if len(nets) == 1 and None not in nets:
                # The base's own M2 items, less the VIA12s' M2 sides, which
                # come back with the vias.
                kept = [item for item in members if not (item["kind"] == "via" and item["via"] in
                                                         {p[0] for p in inside}
                                                         and (item["via"],) + item["points"][0] in inside)]
                landings.append({"net": nets.pop(), "pads": [(owner[p], p) for p in inside], "rects": shapes,
                                 "items": kept, "whole": True})
            else:
                # Pins that part here keep only their own vias' enclosures.
                for p in inside:
                    if owner[p] in new_net:
                        landings.append({"net": new_net[owner[p]], "pads": [(owner[p], p)],
                                         "rects": [pad_rect[p]], "items": [], "whole": False})
    m2_pins = set()
    for inst, pin in new_net:
        master = components[inst][0]
        if master in cells and pin in cells[master]["m2"]:
            m2_pins.add((inst, pin))
    return landings, m2_pins, new_net


def hold(args):
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(args.lef)
    changed = {unescape(line.strip()) for line in open(args.nets) if line.strip()}
    before, entries, after = sections(text)
    landings = []
    if args.base:
        cells = cell_pins(args.cell_lef)
        vias = tech_vias(args.lef, units)
        landings, m2_pins, new_net = find_landings(open(args.base).read(), entries, changed, cells, vias,
                                                   widths, units)
    # Each landing is a block of its own whose pin is its M2 shapes.
    by_pin = collections.defaultdict(list)
    macros, components, table = [], [], []
    for k, landing in enumerate(landings):
        name = f"metal_landing_{k}"
        landing["name"] = name
        x0 = min(r[0] for r in landing["rects"])
        y0 = min(r[1] for r in landing["rects"])
        x1 = max(r[2] for r in landing["rects"])
        y1 = max(r[3] for r in landing["rects"])
        rects = "\n".join(f"        RECT {(r[0] - x0) / units:.3f} {(r[1] - y0) / units:.3f} "
                          f"{(r[2] - x0) / units:.3f} {(r[3] - y0) / units:.3f} ;" for r in landing["rects"])
        macros.append(f"MACRO METAL_LANDING_{k}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                      f"  SIZE {(x1 - x0) / units:.3f} BY {(y1 - y0) / units:.3f} ;\n"
                      f"  PIN A\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M2 ;\n{rects}\n"
                      f"    END\n  END A\nEND METAL_LANDING_{k}\n")
        components.append(f"    - {name} METAL_LANDING_{k} + FIXED ( {x0} {y0} ) N ;")
        for conn, (via, vx, vy) in landing["pads"]:
            by_pin[conn].append(name)
            table.append("\t".join([landing["net"], conn[0], conn[1], via, str(vx), str(vy), name,
                                    "whole" if landing["whole"] else "pad"]))
    kept, held = [], []
    for name, entry in entries:
        if name in changed:
            if args.base:
                head, routed, wiring = entry.partition("+ ROUTED")
                new_head = head
                done = set()
                for inst, pin in connections(entry):
                    names = [n for n in by_pin.get((inst, pin), []) if n not in done]
                    if not by_pin.get((inst, pin)):
                        # A pin with an M2 shape of its own is reached on M2.
                        kind = "M2" if (inst, pin) in m2_pins else "-"
                        table.append(f"{name}\t{inst}\t{pin}\t{kind}\t-\t-\t-\t-")
                        continue
                    done.update(names)
                    text_new = " ".join(f"( {n} A )" for n in names)
                    new_head, count = re.subn(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)",
                                              lambda m: text_new, new_head, count=1)
                    if count != 1:
                        sys.exit(f"metal def: no connection {inst} {pin} in {name}")
                entry = new_head + routed + wiring
            kept.append(entry)
            continue
        special = special_wiring(entry, widths, units)
        if special is None:
            kept.append(entry)
        else:
            held.append(special)
    missing = changed - {name for name, _ in entries}
    if missing:
        sys.exit(f"metal def: changed nets not in the DEF: {sorted(missing)[:5]}")
    special = re.search(r"^SPECIALNETS\s+(\d+)\s*;\s*$", before, re.M)
    end_special = re.search(r"^END SPECIALNETS\s*$", before, re.M)
    if not special or not end_special:
        sys.exit("metal def: no SPECIALNETS section before NETS")
    count = int(special.group(1)) + len(held)
    before = (before[:special.start()] + f"SPECIALNETS {count} ;" + before[special.end():end_special.start()]
              + "\n".join(held) + "\n" + before[end_special.start():])
    if args.base:
        start = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*$", before, re.M)
        end = re.search(r"^END COMPONENTS\s*$", before, re.M)
        before = (before[:start.start()] + f"COMPONENTS {int(start.group(1)) + len(components)} ;"
                  + before[start.end():end.start()] + "".join(c + "\n" for c in components) + before[end.start():])
        with open(args.landing_lef, "w") as handle:
            handle.write("# Generated by scripts/metal_def.py: landings on the base's vias and M2 wiring.\n"
                         "VERSION 5.8 ;\n" + "".join(macros) + "END LIBRARY\n")
        with open(args.landings, "w") as handle:
            handle.write("net\tinstance\tpin\tvia\tx\ty\tlanding\tshape\n" + "\n".join(table) + "\n")
        with open(args.landings + ".json", "w") as handle:
            json.dump([{key: landing[key] for key in ("net", "name", "rects", "items", "whole")}
                       | {"pads": [list(p) for _, p in landing["pads"]]} for landing in landings], handle)
        rows = [row.split("\t") for row in table]
        on_m2 = sum(1 for row in rows if row[3] == "M2")
        missing = sum(1 for row in rows if row[3] == "-")
        whole = sum(1 for landing in landings if landing["whole"])
        print(f"landings: {len(landings)} ({whole} with their base M2 wiring, {len(landings) - whole} a via's "
              f"enclosure alone) on {len({(r[1], r[2]) for r in rows if r[3] not in ('-', 'M2')})} pins, "
              f"{on_m2} pins reached on M2, {missing} pins with neither (a new VIA12 each)")
    with open(args.out, "w") as handle:
        handle.write(before + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS" + after)
    print(f"held {len(held)} nets as special wiring, {len(kept)} left to the router, {len(changed)} changed")


def router_points(wiring, vias):
    """The points at which a net's routed wiring has M2: its M2 wires' ends,
    its M2 patches and the vias with an M2 side."""
    points = set()
    for match in PATH.finditer(wiring):
        layer, x1, y1, x2, y2, r1, r2, r3, r4, via = match.groups()
        x1, y1 = int(x1), int(y1)
        if layer == "M2":
            points.add((x1, y1))
        if x2 is not None:
            x1 = x1 if x2 == "*" else int(x2)
            y1 = y1 if y2 == "*" else int(y2)
            if layer == "M2":
                points.add((x1, y1))
        if via and "M2" in vias.get(via, {}):
            points.add((x1, y1))
    return points


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def covered(a, b, rects):
    """Whether the straight line between two points on one track lies in
    the rectangles."""
    if a[1] == b[1]:
        spans = sorted((r[0], r[2]) for r in rects if r[1] <= a[1] <= r[3])
        low, high = sorted((a[0], b[0]))
    elif a[0] == b[0]:
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= a[0] <= r[2])
        low, high = sorted((a[1], b[1]))
    else:
        return False
    reach = None
    for start, end in spans:
        if reach is None:
            if start > low:
                return False
            reach = end
        elif start <= reach:
            reach = max(reach, end)
        if reach is not None and reach >= high:
            return True
    return False


def landing_wiring(landing, points, name):
    """DEF wiring for a landing: the base's M2 items and VIA12s, with each
    point where the router's wiring meets them made a vertex of them, so
    that the extracted net is connected."""
    wires = [list(map(tuple, item["points"])) for item in landing["items"] if item["kind"] == "wire"]
    others = [item for item in landing["items"] if item["kind"] != "wire"]
    vertices = {p for wire in wires for p in wire} | {tuple(item["points"][0]) for item in others} \
        | {(x, y) for _, x, y in landing["pads"]}
    connectors = []
    for point in sorted(points):
        if not any(inside(point, r) for r in landing["rects"]) or point in vertices:
            continue
        split = False
        for k, (a, b) in enumerate(wires):
            on_line = (a[1] == b[1] == point[1] and min(a[0], b[0]) < point[0] < max(a[0], b[0])) \
                or (a[0] == b[0] == point[0] and min(a[1], b[1]) < point[1] < max(a[1], b[1]))
            if on_line:
                wires[k:k + 1] = [(a, point), (point, b)]
                split = True
                break
        if not split:
            # Inside a via's enclosure or a patch: a straight wire to its
            # point, along the track.
            targets = [tuple(item["points"][0]) for item in others] + [(x, y) for _, x, y in landing["pads"]]
            near = [t for t in targets if covered(point, t, landing["rects"])]
            if not near:
                sys.exit(f"metal def: {name} meets landing {landing['name']} at {point} off its tracks")
            connectors.append((point, near[0]))
        vertices.add(point)
    lines = [f"NEW M2 ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )" for a, b in wires + connectors]
    for item in others:
        x, y = item["points"][0]
        o = item["offsets"]
        lines.append(f"NEW M2 ( {x} {y} ) RECT ( {o[0]} {o[1]} {o[2]} {o[3]} )")
    lines += [f"NEW M1 ( {x} {y} ) {via}" for via, x, y in landing["pads"]]
    return lines


def splice(args):
    text = open(args.def_file).read()
    routed = dict(sections(open(args.routed).read())[1])
    changed = {unescape(line.strip()) for line in open(args.nets) if line.strip()}
    landings = collections.defaultdict(list)
    vias = {}
    if args.landings:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        vias = tech_vias(args.lef, units)
        for landing in json.load(open(args.landings + ".json")):
            landings[unescape(landing["net"])].append(landing)
    before, entries, after = sections(text)
    out = []
    for name, entry in entries:
        if name in changed:
            if name not in routed:
                sys.exit(f"metal def: {name} is not in the routed DEF")
            if args.landings:
                # The patched net's pins, the router's wiring and the base's landings.
                head = entry.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
                wiring = routed[name].partition("+ ROUTED")[2].rstrip().rstrip(";").rstrip()
                if not wiring:
                    sys.exit(f"metal def: {name} has no wiring from the router")
                points = router_points("+ ROUTED" + wiring, vias)
                lines = ["+ ROUTED" + wiring]
                for landing in landings.get(name, []):
                    lines += landing_wiring(landing, points, name)
                out.append(head + "\n      " + "\n      ".join(lines) + " ;")
            else:
                out.append(routed[name])
        else:
            out.append(entry)
    with open(args.out, "w") as handle:
        handle.write(before + f"NETS {len(out)} ;\n" + "\n".join(out) + "\nEND NETS" + after)
    print(f"spliced {len(changed)} routed nets into {len(out)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("def_file")
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", action="append", required=True)
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--base", help="the base's DEF, whose VIA12s become landings")
    hold_parser.add_argument("--cell-lef", action="append", default=[])
    hold_parser.add_argument("--landing-lef")
    hold_parser.add_argument("--landings", help="table of the landings written")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("def_file")
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--landings", help="the hold step's table: base vias put back")
    splice_parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
