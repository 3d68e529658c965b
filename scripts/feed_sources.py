"""Print the grid stage's feed pins as supply sources of the sign-off configuration."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="feed_points.tsv of the grid stage")
args = parser.parse_args()

# A bump's pad covers each of its feed pins, so a pin is fed at both ends
# and in the middle. The end points stand half a source square (0.8 um)
# inside the pin, so that each square lies on the strap.
pins = {}
with open(args.table) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        x = float(row["x_um"])
        bottom, top = float(row["y_min_um"]) + 0.8, float(row["y_max_um"]) - 0.8
        points = [(row["layer"], x, y) for y in (bottom, (bottom + top) / 2, top)]
        pins.setdefault(row["net"], []).append(points)
if not pins:
    sys.exit(f"feed_sources: no feed points in {args.table}")
for net in sorted(pins):
    print(f"sources.{net} = [")
    for points in pins[net]:
        print("    " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points) + ",")
    print("]")
