"""Print the grid stage's feed points as supply sources of the sign-off configuration."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="feed_points.tsv of the grid stage")
parser.add_argument("--length", type=float, required=True, help="length of each feed pin along its strap, um")
args = parser.parse_args()

# A bump's pad covers its feed pin, so each pin is fed at both ends and in
# the middle rather than at one point.
pins = {}
with open(args.table) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        x, y = float(row["x_um"]), float(row["y_um"])
        points = [(row["layer"], x, y + offset) for offset in (-args.length / 2, 0.0, args.length / 2)]
        pins.setdefault(row["net"], []).append(points)
if not pins:
    sys.exit(f"feed_sources: no feed points in {args.table}")
for net in sorted(pins):
    print(f"sources.{net} = [")
    for points in pins[net]:
        print("    " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points) + ",")
    print("]")
