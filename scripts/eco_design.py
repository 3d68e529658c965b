#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design file of the frozen block")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # RTL, bench and model come from the copy; spec, flow and constraints stay shared
    def moved(path):
        return f"{args.copy.rstrip('/')}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
