#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import Netlist, apply_edits, plain_name  # noqa: E402


def chain_rows(table_path, chain):
    rows = [line.rstrip("\n").split("\t") for line in open(table_path)][1:]
    return [plain_name(row[2]) for row in rows if int(row[0]) == chain]


def si_text(netlist, name):
    _, start, end = netlist.instances[name].pins["SI"]
    return netlist.text[start:end]


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--mode", choices=["swap", "cut"], required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = chain_rows(args.table, args.chain)

    # swap: the flop at the position and the next trade places, which
    # rotates the scan inputs of those two and the one after them.
    # cut: the flop's scan input is left open.
    if args.mode == "swap":
        first, second, third = flops[args.position:args.position + 3]
        edits = [(second, "SI", si_text(netlist, first)),
                 (first, "SI", si_text(netlist, third)),
                 (third, "SI", si_text(netlist, second))]
        print(f"chain {args.chain}: {first} and {second} swapped")
    else:
        flop = flops[args.position]
        edits = [(flop, "SI", "")]
        print(f"chain {args.chain}: scan input of {flop} left open")

    with open(args.output, "w") as out:
        out.write(apply_edits(netlist, edits))


if __name__ == "__main__":
    main()
