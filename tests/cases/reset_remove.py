#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import BUFFERS, INVERTERS, Netlist, apply_edits  # noqa: E402

RESET_FLOP = "reset$_DFF_P_"


# Parity from the reset flop's QN to the net, or None if the net does not
# come from it through buffers and inverters alone.
def reset_parity(netlist, net):
    parity = 0
    for _ in range(16):
        if net not in netlist.drivers:
            return None
        instance, _ = netlist.drivers[net]
        if instance.name == RESET_FLOP:
            return parity
        if INVERTERS.match(instance.cell):
            parity ^= 1
        elif not BUFFERS.match(instance.cell):
            return None
        net = instance.pins["A"][0]
    return None


def main():
    parser = argparse.ArgumentParser(description="Take the reset away from one register of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="instance name up to the $ of the flop")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    netlist.build_drivers()
    flops = [name for name in netlist.instances if name.split("$")[0] == args.register]
    if len(flops) != 1:
        sys.exit(f"reset_remove: {len(flops)} flops named {args.register}")
    flop = netlist.instances[flops[0]]

    # The reset enters the cone of D as a net that the reset flop drives.
    # Tied to the value that it has out of reset, the register loads its
    # next state from power-up on.
    cone = [netlist.drivers[flop.pins["D"][0]][0]]
    for gate in cone:
        for pin, (net, _, _) in sorted(gate.pins.items()):
            if pin in netlist.OUTPUT_PINS or not isinstance(net, str):
                continue
            parity = reset_parity(netlist, net)
            if parity is not None:
                value = 1 ^ parity
                print(f"{args.register}: {gate.name} ({gate.cell}) pin {pin} tied to {value}")
                with open(args.output, "w") as out:
                    out.write(apply_edits(netlist, [(gate.name, pin, f"1'b{value}")]))
                return
            if net in netlist.drivers and len(cone) < 16:
                cone.append(netlist.drivers[net][0])
    sys.exit(f"reset_remove: no reset found in the cone of {flop.name}")


if __name__ == "__main__":
    main()
