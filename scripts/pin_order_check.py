#!/usr/bin/env python3
"""Hold a floorplan's pin table to the released one: the same ports, each on
the same edge and layer, in the same order along each edge.

Usage: pin_order_check.py RELEASED.tsv NEW.tsv

Both tables are the floorplan stage's pin_order.tsv (edge, port, layer and
position along the edge from its starting corner). Positions may differ.
Exits 1 on any difference or on a table that cannot be read."""
import csv
import sys


def read_table(path):
    rows = {}
    edges = {}
    try:
        with open(path) as table:
            lines = [line for line in table if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"pin_order_check: {error}")
    reader = csv.DictReader(lines, delimiter="\t")
    if reader.fieldnames != ["edge", "port", "layer", "position_um"]:
        sys.exit(f"pin_order_check: {path} has columns {reader.fieldnames}")
    for row in reader:
        if row["port"] in rows:
            sys.exit(f"pin_order_check: {path} lists {row['port']} twice")
        rows[row["port"]] = row
        edges.setdefault(row["edge"], []).append((float(row["position_um"]), row["port"]))
    if not rows:
        sys.exit(f"pin_order_check: {path} holds no pins")
    order = {edge: [port for _, port in sorted(pins)] for edge, pins in edges.items()}
    return rows, order


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    released, released_order = read_table(sys.argv[1])
    new, new_order = read_table(sys.argv[2])
    faults = []
    for port in sorted(set(released) - set(new)):
        faults.append(f"{port} missing")
    for port in sorted(set(new) - set(released)):
        faults.append(f"{port} added")
    for port in sorted(set(released) & set(new)):
        for field in ("edge", "layer"):
            if released[port][field] != new[port][field]:
                faults.append(f"{port} {field} {released[port][field]} is {new[port][field]}")
    for edge in sorted(released_order):
        old = [port for port in released_order[edge] if port in new and new[port]["edge"] == edge]
        now = [port for port in new_order.get(edge, []) if port in released and released[port]["edge"] == edge]
        for index, (was, port) in enumerate(zip(old, now)):
            if was != port:
                faults.append(f"{edge} edge: pin {index + 1} is {port}, was {was}")
                break
    for edge in sorted(released_order):
        print(f"{edge}: {len(released_order[edge])} pins released, {len(new_order.get(edge, []))} now")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin_order_check: {len(faults)} differences")
        sys.exit(1)
    print("pin_order_check: same ports, edges, layers and order")


if __name__ == "__main__":
    main()
