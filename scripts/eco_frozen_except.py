#!/usr/bin/env python3
"""Start cells that the late change removes or places elsewhere, as the
frozen table's except list of the ECO level's sign-off configuration.

The list lies between two marker lines of the configuration and is written
from the change list of make eco-count. With --check the configuration is
left alone and the run fails if its list differs from the change list, so
that a configuration older than the layout cannot pass unseen.
"""
import argparse
import re
import sys

BEGIN = "# BEGIN except, written by scripts/eco_frozen_except.py from make eco-count; do not edit"
END = "# END except"


def changed_start_cells(count_path):
    names = set()
    seen_summary = False
    with open(count_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "FAIL" and "eco_count" in line:
                raise ValueError(f"{count_path}: the count did not run: {line.strip()}")
            if line.startswith("start cells removed or placed elsewhere"):
                seen_summary = int(words[6])
                continue
            if words[0] in ("removed", "moved", "shifted") and len(words) > 2:
                names.add(words[1])
    if seen_summary is False:
        raise ValueError(f"{count_path}: no summary line of removed and moved start cells")
    if seen_summary != len(names):
        raise ValueError(f"{count_path}: the summary gives {seen_summary} start cells, the lines {len(names)}")
    return sorted(names)


# A DEF name escapes brackets and other marks with a backslash, and the
# check prints the plain name. A bracket in a pattern would open a class
# and a question mark matched nothing, so each bracket becomes a star.
def pattern(name):
    plain = name.replace("\\", "")
    return re.sub(r"[\[\]]", "*", plain)


def block(names):
    lines = [BEGIN, "except = ["]
    lines += [f'    "{pattern(name)}",' for name in names]
    lines += ["]", END]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("count", help="change list of make eco-count")
    parser.add_argument("config", help="the ECO level's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()
    try:
        names = changed_start_cells(args.count)
        text = open(args.config).read().split("\n")
    except (OSError, ValueError) as error:
        print(f"FAIL eco_frozen_except: {error}")
        return 2
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print(f"FAIL eco_frozen_except: {args.config} lacks one pair of marker lines")
        return 2
    start, end = text.index(BEGIN), text.index(END)
    wanted = block(names)
    if args.check:
        if text[start:end + 1] != wanted:
            print(f"FAIL {args.config}: the except list is not the change list's "
                  f"({len(names)} start cells); run make eco-except")
            return 1
        print(f"pass except list of {args.config}: {len(names)} start cells")
        return 0
    text[start:end + 1] = wanted
    with open(args.config, "w") as out:
        out.write("\n".join(text))
    print(f"{args.config}: except list of {len(names)} start cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
