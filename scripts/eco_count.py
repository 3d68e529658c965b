#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class DefError(Exception):
    pass


# DEF READING
# Statements of the sections that matter, each up to its semicolon.
def statements(path, section):
    inside = False
    statement = []
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement.extend(words)
            if statement[-1] == ";":
                yield statement
                statement = []
    if not inside:
        raise DefError(f"{path}: no {section} section")
    raise DefError(f"{path}: {section} has no END")


def die_area(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                return tuple(int(value) for value in re.findall(r"-?\d+", line))
    raise DefError(f"{path}: no DIEAREA")


def components(path):
    cells = {}
    for statement in statements(path, "COMPONENTS"):
        if statement[0] != "-" or len(statement) < 3:
            raise DefError(f"{path}: component statement not understood: {' '.join(statement[:6])}")
        name, master = statement[1], statement[2]
        place = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                if statement[index + 1] != "(" or statement[index + 4] != ")":
                    raise DefError(f"{path}: {name}: location not understood")
                place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
        cells[name] = (master, place)
    return cells


def pins(path):
    found = {}
    for statement in statements(path, "PINS"):
        if statement[0] != "-" or len(statement) < 2:
            raise DefError(f"{path}: pin statement not understood: {' '.join(statement[:6])}")
        # A supply pin read back from a DEF is marked SPECIAL; its shapes are the same.
        shapes = [word for word in statement[2:] if word not in ("+", ";", "SPECIAL")]
        found[statement[1]] = " ".join(shapes)
    return found


# COMPARISON
def compare(frozen_path, eco_path, limit_pct, macro_masters):
    frozen = components(frozen_path)
    eco = components(eco_path)
    logic = {name for name, (master, _) in frozen.items() if not PHYSICAL.match(master)}
    macros = {name for name, (master, _) in frozen.items() if master in macro_masters}
    if not macros:
        raise DefError(f"{frozen_path}: no macro of {' '.join(sorted(macro_masters))}")
    standard = logic - macros
    eco_logic = {name for name, (master, _) in eco.items() if not PHYSICAL.match(master)}

    added = sorted(eco_logic - logic)
    removed = sorted(standard - eco_logic)
    resized = sorted(name for name in standard & eco_logic if frozen[name][0] != eco[name][0])
    moved = sorted(name for name in standard & eco_logic
                   if frozen[name][0] == eco[name][0] and frozen[name][1] != eco[name][1])
    shifted = [name for name in resized if frozen[name][1] != eco[name][1]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(standard) if standard else float("inf")

    failures = []
    if share > limit_pct:
        failures.append(f"{changed} changed instances are {share:.2f}% of {len(standard)}, over {limit_pct}%")
    for name in sorted(macros):
        if name not in eco:
            failures.append(f"macro {name} is gone")
        elif eco[name] != frozen[name]:
            failures.append(f"macro {name} moved from {frozen[name][1]} to {eco[name][1]}")
    frozen_pins = pins(frozen_path)
    eco_pins = pins(eco_path)
    for name in sorted(set(frozen_pins) | set(eco_pins)):
        if frozen_pins.get(name) != eco_pins.get(name):
            failures.append(f"pin {name} differs")
    if die_area(frozen_path) != die_area(eco_path):
        failures.append(f"outline {die_area(eco_path)} differs from {die_area(frozen_path)}")

    lines = [
        f"frozen standard cells {len(standard)} (taps, fill and decap not counted)",
        f"macros {len(macros)}, pins {len(frozen_pins)}",
        f"added {len(added)}",
        f"removed {len(removed)}",
        f"resized {len(resized)}",
        f"moved {len(moved)}",
        f"changed {changed}, {share:.2f}% of the frozen standard cells, limit {limit_pct}%",
        f"start cells removed or placed elsewhere {len(removed) + len(moved) + len(shifted)}"
        f" ({len(shifted)} of them resized)",
    ]
    lines += [f"FAIL {failure}" for failure in failures]
    lines += [f"added {name} {eco[name][0]}" for name in added]
    lines += [f"removed {name} {frozen[name][0]}" for name in removed]
    lines += [f"resized {name} {frozen[name][0]} {eco[name][0]}" for name in resized]
    lines += [f"moved {name} {frozen[name][1]} {eco[name][1]}" for name in moved]
    lines += [f"shifted {name} {frozen[name][1]} {eco[name][1]}" for name in shifted]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Instances that a late change added, removed, resized or moved")
    parser.add_argument("frozen", help="final DEF of the frozen block")
    parser.add_argument("eco", help="final DEF of the changed block")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--macro", action="append", required=True, help="macro master")
    args = parser.parse_args()
    try:
        lines, failures = compare(args.frozen, args.eco, args.limit_pct, set(args.macro))
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL eco_count: {error}")
        return 2
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
