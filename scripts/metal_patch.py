#!/usr/bin/env python3
"""Find the nets of a routed netlist that the return prediction switch joins."""
import argparse
import gzip
import random
import re
import sys

from netlist import Netlist, NetlistError

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# Register states by RTL name. Address bits are biased low so that the
# register decode of address 0 is true in about half the patterns.
ADDRESS_BITS = [f"u_registers.access_addr[{bit}]" for bit in range(2, 16)]
CONTROL = ["reset", "u_registers.access_valid", "u_registers.access_write"] + ADDRESS_BITS

# Entry registers whose next state the change extends, with the value that
# the change forces on them: the read-back term sets bit 8, the switch
# clears the return candidate.
ENTRIES = {
    "candidate": ("u_scanner.stage_return", 0),
    "read_back": ("u_registers.reg_rdata[8]", 1),
}

# Layers that the change must leave as they are.
HELD = re.compile(r"\b(M7|M8|M9|VIA67|VIA78|VIA89)\b")


def held_nets(path):
    """Nets of a routed DEF whose wiring reaches a held layer."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"metal patch: no NETS in {path}")
    held = set()
    for entry in re.split(r";\s*\n(?=\s*-\s)", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and HELD.search(entry.partition("+ ROUTED")[2]):
            held.add(match.group(1).replace("\\", ""))
    return held


def forcing_value(function, pin, inputs, forced):
    """The value of pin that forces the output to forced, or None."""
    others = [name for name in inputs if name != pin]
    code = compile(function.replace("!", "~").replace("*", "&").replace("+", "|"), "<liberty>", "eval")
    for value in (0, 1):
        if all((eval(code, {}, dict(zip(others, bits), **{pin: value})) & 1) == forced
               for bits in __import__("itertools").product((0, 1), repeat=len(others))):
            return value
    return None


def liberty_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body))
            outputs = {}
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                block = body[pin.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction and direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", block)
                    outputs[pin.group(2)] = function.group(1) if function else None
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))
            cells[match.group(1)] = (outputs, sequential)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", expression)
    code = compile(expression, "<liberty>", "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


def rtl_name(instance_name):
    return instance_name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the base's routed DEF")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        sys.exit(f"metal patch: {error}")
    functions = liberty_functions(args.liberty)
    rng = random.Random(args.seed)

    # SOURCES
    values = {"1'b0": 0, "1'b1": MASK}
    registers = {}
    drivers = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[name] = rng.getrandbits(PATTERNS)
    for left, right in netlist.aliases.items():
        drivers[left] = ("alias", right)
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell.startswith("TIELO"):
            for net, _, _ in instance.pins.values():
                values[net] = 0
            continue
        if cell.startswith("TIEHI"):
            for net, _, _ in instance.pins.values():
                values[net] = MASK
            continue
        if cell not in functions:
            sys.exit(f"metal patch: no liberty for {cell}")
        outputs, sequential = functions[cell]
        if sequential or None in outputs.values():
            state = rtl_name(instance.name)
            bits = rng.getrandbits(PATTERNS)
            if state in ADDRESS_BITS:
                for _ in range(4):
                    bits &= rng.getrandbits(PATTERNS)
            registers[state] = bits
            for pin, (net, _, _) in instance.pins.items():
                if pin not in outputs or net is None:
                    continue
                for bit in (net if isinstance(net, tuple) else (net,)):
                    if pin == "QN":
                        values[bit] = ~bits & MASK
                    elif pin == "Q":
                        values[bit] = bits
                    else:
                        values[bit] = rng.getrandbits(PATTERNS)
            continue
        for pin, function in outputs.items():
            if pin in instance.pins and instance.pins[pin][0] is not None:
                drivers[instance.pins[pin][0]] = (instance, function)

    missing = [name for name in CONTROL if name not in registers]
    if missing:
        sys.exit(f"metal patch: no register for {', '.join(missing)}")

    # EVALUATION
    compiled = {}

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            if driver[0] == "alias":
                if driver[1] in values:
                    values[current] = values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            instance, function = driver
            inputs = {pin: net for pin, (net, _, _) in instance.pins.items() if net is not None}
            pending = [net for pin, net in inputs.items() if net not in values and pin in function]
            if pending:
                stack.extend(pending)
                continue
            key = (instance.cell, function)
            if key not in compiled:
                compiled[key] = compile_function(function, inputs)
            values[current] = compiled[key]({pin: values.get(net, 0) for pin, net in inputs.items()})
            stack.pop()
        return values[net]

    # TARGETS
    reset = registers["reset"]
    valid = registers["u_registers.access_valid"]
    write = registers["u_registers.access_write"]
    zero = MASK
    for bit in ADDRESS_BITS:
        zero &= ~registers[bit] & MASK
    targets = {
        "write_load": ~reset & valid & write & zero & MASK,
        "write_hold": ~reset & ~(valid & write & zero) & MASK,
        "read_select": ~reset & valid & ~write & zero & MASK,
        "read_access": valid & ~write & MASK,
        "read_live": ~reset & valid & ~write & MASK,
        "address_zero": zero,
        "read_zero": valid & ~write & zero & MASK,
        "write_select": valid & write & zero & MASK,
    }
    for name, bits in targets.items():
        ones = bin(bits).count("1")
        if ones < PATTERNS // 16 or ones > PATTERNS - PATTERNS // 16:
            sys.exit(f"metal patch: target {name} is 1 in {ones} of {PATTERNS} patterns")

    found = {name: [] for name in targets}
    for net in sorted(drivers):
        bits = value_of(net)
        for name, target in targets.items():
            if bits == target:
                found[name].append((net, 1))
            elif bits == ~target & MASK:
                found[name].append((net, 0))

    # ENTRY CUTS
    # The change enters at the register's D pin, or at an input of the gate
    # that drives it which forces the wanted value, whichever net keeps off
    # the held layers; a cut there leaves the D net's wiring as it is.
    held = held_nets(args.def_path)
    loads = {}
    for instance in netlist.instances.values():
        outputs = functions.get(instance.cell, ({}, False))[0]
        for pin, (net, _, _) in instance.pins.items():
            if net is not None and not isinstance(net, tuple) and pin not in outputs:
                loads.setdefault(net, []).append((instance, pin))
    entries = {}
    for role, (register, forced) in ENTRIES.items():
        matches = [instance for instance in netlist.instances.values() if rtl_name(instance.name) == register]
        if len(matches) != 1:
            sys.exit(f"metal patch: {len(matches)} instances of {register}")
        flop = matches[0]
        options = [(flop, "D", flop.pins["D"][0], forced)]
        # Up to three gates back, through nets that feed nothing else.
        frontier = list(options)
        for _ in range(3):
            deeper = []
            for _, _, net, value in frontier:
                driver = drivers.get(net)
                if not driver or driver[0] == "alias" or len(loads.get(net, [])) != 1:
                    continue
                gate, function = driver
                inputs = [pin for pin, (pin_net, _, _) in gate.pins.items()
                          if pin_net is not None and re.search(rf"\b{pin}\b", function)]
                for pin in inputs:
                    forcing = forcing_value(function, pin, inputs, value)
                    if forcing is not None:
                        deeper.append((gate, pin, gate.pins[pin][0], forcing))
            options.extend(deeper)
            frontier = deeper
        chosen = next((option for option in options if option[2] not in held), None)
        if chosen is None:
            sys.exit(f"metal patch: every cut for {register} is on a net with held-layer wiring")
        entries[role] = chosen + (flop,)
        print(f"entry {role}: {chosen[0].name} {chosen[1]} on {chosen[2]} "
              f"(forces {forced} at {chosen[3]}; {len(options)} cuts, held: "
              f"{', '.join(option[1] for option in options if option[2] in held) or 'none'})")

    # PLAN
    with open(args.out, "w") as handle:
        handle.write("kind\tname\tobject\tpolarity\tpin\theld\n")
        for role, (instance, pin, net, value, flop) in entries.items():
            handle.write(f"entry\t{role}\t{instance.name}\t{value}\t{pin}\t0\n")
            handle.write(f"register\t{role}\t{flop.name}\t\t\t\n")
        for name in targets:
            for net, polarity in found[name]:
                handle.write(f"signal\t{name}\t{net}\t{polarity}\t\t{int(net in held)}\n")
    for name in targets:
        print(f"{name}: {len(found[name])} nets, {sum(p for _, p in found[name])} true, "
              f"{sum(1 - p for _, p in found[name])} inverted")


if __name__ == "__main__":
    main()
