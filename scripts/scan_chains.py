#!/usr/bin/env python3
import argparse
import sys

from netlist import BUFFERS, INVERTERS, SCAN_FLOPS, Netlist, NetlistError, plain_name

TABLE_HEADER = ["chain", "position", "instance", "inverted"]


def read_table(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[0] != TABLE_HEADER:
        raise NetlistError(f"{path}: header is not {' '.join(TABLE_HEADER)}")
    chains = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4:
            raise NetlistError(f"{path}:{number}: {len(row)} fields")
        chain, position, instance, inverted = row
        try:
            chains.setdefault(int(chain), []).append((int(position), plain_name(instance), int(inverted)))
        except ValueError:
            raise NetlistError(f"{path}:{number}: not a number")
    return chains


# Checks that the table can be simulated at all: every chain of the scan
# ports, contiguous positions, and each scan flop of the netlist in exactly
# one place.
def table_problems(table, netlist, chain_count):
    problems = []
    for chain in range(chain_count):
        if chain not in table:
            problems.append(f"chain {chain}: not in the table")
    for chain in sorted(set(table) - set(range(chain_count))):
        problems.append(f"chain {chain}: no scan_in[{chain}] port")
    placed = {}
    for chain, rows in sorted(table.items()):
        positions = [row[0] for row in rows]
        if positions != list(range(len(rows))):
            problems.append(f"chain {chain}: positions are not 0 to {len(rows) - 1} in order")
        for position, name, _ in rows:
            instance = netlist.instances.get(name)
            if instance is None:
                problems.append(f"chain {chain} position {position}: {name} is not in the netlist")
            elif not SCAN_FLOPS.match(instance.cell):
                problems.append(f"chain {chain} position {position}: {name} is a {instance.cell}")
            if name in placed:
                problems.append(f"{name}: in chain {placed[name][0]} and chain {chain}")
            placed[name] = (chain, position)
    for instance in netlist.scan_flops():
        if instance.name not in placed:
            problems.append(f"{instance.name}: a scan flop in no chain of the table")
    return problems


# Walks back from scan_out through buffers, inverters and scan flops to
# scan_in, counting inversions. Returns the flops from scan_in on, the
# parity and, for a chain that does not reach its scan_in, the reason.
def trace(netlist, chain):
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    parity = 0
    inverters = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), parity, inverters, None
        if net is None or not isinstance(net, str):
            return list(reversed(flops)), parity, inverters, "an open pin"
        if net in seen:
            return list(reversed(flops)), parity, inverters, f"a loop at {net}"
        seen.add(net)
        if net in netlist.ports:
            return list(reversed(flops)), parity, inverters, f"port {net}"
        if net not in netlist.drivers:
            return list(reversed(flops)), parity, inverters, f"undriven net {net}"
        instance, _ = netlist.drivers[net]
        if SCAN_FLOPS.match(instance.cell):
            flops.append(instance.name)
            parity ^= 1
            pin = "SI"
        elif INVERTERS.match(instance.cell):
            parity ^= 1
            inverters += 1
            pin = "A"
        elif BUFFERS.match(instance.cell):
            pin = "A"
        else:
            return list(reversed(flops)), parity, inverters, f"{instance.name} ({instance.cell})"
        net = netlist.resolve(instance.pins.get(pin, (None,))[0])


def vector(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return value


def write_include(path, netlist, table, output_inverted):
    chain_count = len(table)
    longest = max(len(rows) for rows in table.values())
    lines = [
        f"localparam int CHAINS = {chain_count};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(table[c])) for c in range(chain_count)) + "};",
        "localparam logic [LONGEST-1:0] COMPLEMENT [CHAINS] = '{",
        ",\n".join(f"  {longest}'h{vector([row[2] for row in table[c]]):x}" for c in range(chain_count)),
        "};",
        "localparam bit OUTPUT_INVERTED [CHAINS] = '{" + ", ".join(str(output_inverted[c]) for c in range(chain_count)) + "};",
        "",
        "wire [LONGEST-1:0] flop_qn [CHAINS];",
    ]
    for chain in range(chain_count):
        for position, name, _ in table[chain]:
            lines.append(f"assign flop_qn[{chain}][{position}] = dut.{netlist.instances[name].raw_name}.QN;")
        if len(table[chain]) < longest:
            lines.append(f"assign flop_qn[{chain}][LONGEST-1:{len(table[chain])}] = '0;")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist against the layout's chain table.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        table = read_table(args.table)
    except (OSError, NetlistError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2
    netlist.build_drivers()

    chain_count = len([bit for bit in netlist.ports if bit.startswith("scan_in[")])
    if not chain_count or not netlist.scan_flops():
        print(f"scan_chains: {args.netlist} has no scan ports or no scan flops; it is not stitched", file=sys.stderr)
        return 2
    problems = table_problems(table, netlist, chain_count)
    if problems:
        for problem in problems[:40]:
            print(f"scan_chains: {problem}", file=sys.stderr)
        print(f"scan_chains: {len(problems)} problems with the chain table", file=sys.stderr)
        return 2

    # TRACE
    # The simulation expects the table's order and lengths and the
    # netlist's own output polarity. A chain that the trace can't follow
    # keeps the stitch rule, data out uninverted, and fails in simulation.
    report = [f"netlist {args.netlist}", f"table {args.table}", "",
              "chain\tlength\ttraced\tinverters\toutput\tresult"]
    output_inverted = {}
    disagreements = 0
    for chain in range(chain_count):
        expected = [row[1] for row in table[chain]]
        flops, parity, inverters, broken = trace(netlist, chain)
        if broken:
            result = f"BROKEN at {broken}, {len(flops)} flops from scan_out"
            output_inverted[chain] = 0
        else:
            output_inverted[chain] = parity
            if flops == expected:
                result = "agrees"
            elif len(flops) != len(expected):
                result = "MISMATCH in length"
            else:
                first = next(i for i, (a, b) in enumerate(zip(flops, expected)) if a != b)
                result = f"MISMATCH in order from position {first} ({flops[first]} where the table has {expected[first]})"
        if result != "agrees":
            disagreements += 1
        polarity = "inverted" if output_inverted[chain] else "true"
        report.append(f"{chain}\t{len(expected)}\t{len(flops)}\t{inverters}\t{polarity}\t{result}")
    report.append("")
    report.append(f"chains {chain_count}, flops {sum(len(rows) for rows in table.values())}, "
                  f"{chain_count - disagreements} agree with the table")

    write_include(args.include, netlist, table, output_inverted)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
