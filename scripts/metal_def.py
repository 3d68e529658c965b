#!/usr/bin/env python3
"""Hold a routed DEF's wiring while a few nets are routed, and splice them back."""
import argparse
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


def hold(args):
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(args.lef)
    changed = {unescape(line.strip()) for line in open(args.nets) if line.strip()}
    before, entries, after = sections(text)
    kept, held = [], []
    for name, entry in entries:
        if name in changed:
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
    with open(args.out, "w") as handle:
        handle.write(before + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS" + after)
    print(f"held {len(held)} nets as special wiring, {len(kept)} left to the router, {len(changed)} changed")


def splice(args):
    text = open(args.def_file).read()
    routed = dict(sections(open(args.routed).read())[1])
    changed = {unescape(line.strip()) for line in open(args.nets) if line.strip()}
    before, entries, after = sections(text)
    out = []
    for name, entry in entries:
        if name in changed:
            if name not in routed:
                sys.exit(f"metal def: {name} is not in the routed DEF")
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
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("def_file")
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
