#!/usr/bin/env python3
"""Setup and hold by path class, from the endpoint table (sta.tsv) that a
sign-off run writes for each mode and corner.

Usage: grade_budget.py RUN_FOLDER [--mode func] [--corners SS TT FF]

Each endpoint's worst path is put in one class by its start and end: a port
interface, a clock-gate enable, a macro's inputs or outputs, the crossbar
select, or register to register in the unit of its end. A missing table or
a line that does not parse stops the script."""
import argparse
import collections
import os
import re
import sys

PORT_GROUPS = [
    ("fill and request ports", ("fill_", "req_")),
    ("redirect and line ports", ("redir_", "line_")),
    ("register, reset and scan ports", ("reg_", "rst_n", "scan_")),
]
MACROS = [
    ("stack macro", "u_stack_ram.u_macro/"),
    ("tag macros", ".u_tag_b"),
    ("line macros", ".u_line_b"),
]


def port_group(name):
    if "/" in name or "." in name.split("[")[0]:
        return None
    for group, prefixes in PORT_GROUPS:
        if name.startswith(prefixes):
            return group
    raise ValueError(f"port {name} belongs to no interface")


def unit(name):
    if "." not in name.split("/")[0]:
        return "top level (reset)"
    return name.split(".")[0]


def classify(end, start):
    for pin in (start, end):
        group = port_group(pin)
        if group:
            kind = "clock-gate enable" if end.endswith("/ENA") else "registers"
            return f"{group}, to {kind}" if pin is start else f"{group}, from registers"
    if end.endswith("/ENA"):
        return "clock-gate enables"
    for macro, mark in MACROS:
        if mark in end and "u_macro/" in end:
            if macro == "tag macros":
                return "resolution loop: tag macro address"
            return f"{macro} inputs (writes, address)"
    for macro, mark in MACROS:
        if mark in start and "u_macro/" in start:
            if macro == "tag macros":
                return "resolution loop: tag macro read"
            return f"{macro} read"
    if end.startswith("u_resolver.gen_entry") or start.startswith("u_resolver.gen_entry"):
        return "resolution loop: outstanding-request table"
    if "read_select" in start or end.startswith("u_read_crossbar"):
        return "crossbar select"
    return f"register to register, {unit(end)}"


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"grade_budget: no endpoint table {path}")
    ends = {"max": [], "min": []}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ends:
                sys.exit(f"grade_budget: {path}:{number}: unparsed slack line")
            ends[fields[1]].append((float(fields[4]), fields[5], fields[6]))
    if not ends["max"]:
        sys.exit(f"grade_budget: {path} holds no setup slack")
    return ends


def summary(rows):
    classes = collections.OrderedDict()
    for slack, end, start in rows:
        entry = classes.setdefault(classify(end, start), [0, 0, 0.0, None])
        entry[0] += 1
        if slack < 0:
            entry[1] += 1
            entry[2] += slack
        entry[3] = slack if entry[3] is None else min(entry[3], slack)
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()
    for corner in args.corners:
        ends = read_table(os.path.join(args.run, "timing", args.mode, corner, "sta.tsv"))
        for side, check in (("max", "setup"), ("min", "hold")):
            classes = summary(ends[side])
            failing = sum(entry[1] for entry in classes.values())
            print(f"{check} at {corner}: {failing} of {len(ends[side])} endpoints miss")
            print(f"  {'class':58} {'ends':>6} {'miss':>6} {'worst ps':>9} {'total ns':>9}")
            for name, (count, miss, total, worst) in sorted(classes.items(), key=lambda item: item[1][3]):
                if miss or check == "setup":
                    print(f"  {name:58} {count:6d} {miss:6d} {worst * 1000:9.1f} {total:9.2f}")
            print()


if __name__ == "__main__":
    main()
