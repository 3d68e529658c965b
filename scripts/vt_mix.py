#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        if statement.strip():
            yield statement


def count(path):
    modules = 0
    by_vt = Counter()
    physical = 0
    others = Counter()
    sequential_off_lvt = []
    for statement in statements(open(path).read()):
        words = statement.split()
        head = words[0]
        if head == "module":
            modules += 1
            continue
        if head in DECLARATIONS or head == "endmodule" or head.startswith("`"):
            continue
        if len(words) < 2 or "(" not in statement:
            raise ValueError(f"unparsed statement: {' '.join(words)[:120]}")
        match = KIT_CELL.match(head)
        if not match:
            others[head] += 1
        elif PHYSICAL.match(match["base"]):
            physical += 1
        else:
            by_vt[match["vt"]] += 1
            if SEQUENTIAL.match(match["base"]) and match["vt"] != "L":
                sequential_off_lvt.append(head)
    if modules != 1:
        raise ValueError(f"expected one flat module, found {modules}")
    return by_vt, physical, others, sequential_off_lvt


def main():
    parser = argparse.ArgumentParser(description="Count the kit cells of a flat netlist by Vt and hold the SLVT share to a limit.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        by_vt, physical, others, sequential_off_lvt = count(args.netlist)
    except (OSError, ValueError) as error:
        print(f"vt_mix: {args.netlist}: {error}", file=sys.stderr)
        return 2
    cells = sum(by_vt.values())
    if cells == 0:
        print(f"vt_mix: {args.netlist}: no standard cell found", file=sys.stderr)
        return 2

    slvt_pct = 100.0 * by_vt["SL"] / cells
    print(f"netlist            {args.netlist}")
    print(f"standard cells     {cells}")
    for vt in ("L", "SL", "R", "SRAM"):
        print(f"  {VT_NAMES[vt]:<16} {by_vt[vt]:>7}  {100.0 * by_vt[vt] / cells:5.1f}%")
    print(f"physical cells     {physical}  (taps, fill and decap, not counted)")
    for name, number in sorted(others.items()):
        print(f"other instances    {number}  {name}")
    print(f"SLVT share         {slvt_pct:.1f}%  (limit {args.max_slvt_pct:g}%)")

    failures = []
    if slvt_pct > args.max_slvt_pct:
        failures.append(f"SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct:g}%")
    if by_vt["R"] or by_vt["SRAM"]:
        failures.append("cells of a Vt other than LVT and SLVT")
    if sequential_off_lvt:
        failures.append(f"{len(sequential_off_lvt)} flops, latches or clock gates not in LVT, such as {sequential_off_lvt[0]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
