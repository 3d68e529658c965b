#!/usr/bin/env python3
import argparse
import collections
import gzip
import random
import re
import sys

import numpy
import pycosat

from netlist import Netlist, NetlistError, plain_name

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SCAN_PINS = {"SI", "SE"}


# LIBERTY
# Each cell's pin directions, the function of each combinational output, and
# whether the cell holds state. Macros and flops are leaves of the logic.
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, macro_masters):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as lines:
            for line in lines:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell.macro = cell.name in macro_masters
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                stripped = line.strip()
                if re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                elif pin and stripped.startswith("direction"):
                    cell.directions[pin] = stripped.split(":")[1].strip(" ;")
                elif pin and re.match(r"function\s*:", stripped):
                    cell.functions[pin] = stripped.split(":", 1)[1].strip(' ;"')
                elif pin and re.match(r"clock\s*:\s*true", stripped):
                    cell.clock_pins.add(pin)
    return cells


# Liberty's operators, loosest first: + or |, * or & or a space, ^, then ! and '.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        parts = [both()]
        while peek() in ("+", "|"):
            take()
            parts.append(both())
        return "(" + " | ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def both():
        parts = [differ()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(differ())
        return "(" + " & ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def differ():
        parts = [negated()]
        while peek() == "^":
            take()
            parts.append(negated())
        return "(" + " ^ ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def negated():
        if peek() == "!":
            take()
            return f"(MASK ^ {negated()})"
        value = atom()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def atom():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    code = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return eval(f"lambda v: {code}", {"MASK": MASK})


# The same grammar as a tree of ("or" | "and" | "xor", parts), ("not", part),
# ("pin", name) and ("const", bit), for the clauses of the prover.
def function_tree(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group(kind, parts):
        return (kind, parts) if len(parts) > 1 else parts[0]

    def either():
        parts = [both()]
        while peek() in ("+", "|"):
            take()
            parts.append(both())
        return group("or", parts)

    def both():
        parts = [differ()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(differ())
        return group("and", parts)

    def differ():
        parts = [negated()]
        while peek() == "^":
            take()
            parts.append(negated())
        return group("xor", parts)

    def negated():
        if peek() == "!":
            take()
            return ("not", negated())
        value = atom()
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def atom():
        token = take()
        if token == "(":
            value = either()
            take()
            return value
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    return either()


# PROVER
# Clauses of a net's cone, with the leaves shared between both netlists by
# the same keys as the simulation. A match or a repair that the words
# suggest is taken only once the solver finds no input that tells the two
# apart.
class Prover:
    def __init__(self, limit):
        self.limit = limit
        self.count = 1
        self.leaves = {}
        self.nets = {}
        self.gates = {}
        self.trees = {}
        self.true = self.new()
        self.constant = [[self.true]]
        self.known = []

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.new()
        return self.leaves[key]

    # Literal of a net, with the instances whose clauses it needs.
    def literal(self, design, net):
        key = (id(design), net)
        if key in self.nets:
            return self.nets[key]
        if "'" in net:
            literal = self.true if constant_value(net) else -self.true
        elif net in design.rewired:
            patched_net, inverted = design.rewired[net]
            literal = self.literal(design.partner, patched_net) * (-1 if inverted else 1)
        elif net in design.inputs:
            literal = self.leaf(f"port:{net}")
        elif net not in design.drivers:
            literal = self.leaf(f"undriven:{net}")
        else:
            instance, pin = design.drivers[net]
            kind = design.kind(instance)
            literal = self.leaf(f"{kind}:{instance.name}:{pin}") if kind != "logic" else self.new()
        self.nets[key] = literal
        return literal

    def encode(self, node, pins, clauses):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return self.true if node[1] else -self.true
        if kind == "not":
            return -self.encode(node[1], pins, clauses)
        parts = [self.encode(part, pins, clauses) for part in node[1]]
        if kind == "xor":
            value = parts[0]
            for part in parts[1:]:
                out = self.new()
                clauses += [[-out, value, part], [-out, -value, -part], [out, -value, part], [out, value, -part]]
                value = out
            return value
        out = self.new()
        if kind == "and":
            clauses += [[-out, part] for part in parts] + [[out] + [-part for part in parts]]
        else:
            clauses += [[out, -part] for part in parts] + [[-out] + parts]
        return out

    def gate(self, design, instance):
        key = (id(design), instance.name)
        if key in self.gates:
            return self.gates[key]
        cell = design.cells[instance.cell]
        bits = design.pins[instance.name]
        pins = {name: self.literal(design, bits[name]) if bits.get(name) is not None else -self.true
                for name, direction in cell.directions.items() if direction == "input"}
        clauses = []
        inputs = [bits[name] for name, direction in cell.directions.items()
                  if direction == "input" and bits.get(name) is not None and "'" not in bits[name]]
        for output, function in cell.functions.items():
            if bits.get(output) is None:
                continue
            if (instance.cell, output) not in self.trees:
                self.trees[(instance.cell, output)] = function_tree(function)
            value = self.encode(self.trees[(instance.cell, output)], pins, clauses)
            out = self.literal(design, bits[output])
            clauses += [[-out, value], [out, -value]]
        self.gates[key] = (clauses, inputs)
        return self.gates[key]

    def cone_clauses(self, design, nets, clauses, seen):
        work = list(nets)
        while work:
            net = work.pop()
            if net is None or "'" in net or (id(design), net) in seen:
                continue
            seen.add((id(design), net))
            if net in design.rewired:
                self.cone_clauses(design.partner, [design.rewired[net][0]], clauses, seen)
                continue
            driver = design.drivers.get(net)
            if driver is None or design.kind(driver[0]) != "logic":
                continue
            gate_clauses, inputs = self.gate(design, driver[0])
            clauses.extend(gate_clauses)
            work.extend(inputs)

    # Whether two literals can differ, given the cones of the nets listed.
    def differ(self, first, second, cones, extra=()):
        clauses = list(self.constant) + list(self.known) + list(extra)
        seen = set()
        for design, nets in cones:
            self.cone_clauses(design, nets, clauses, seen)
        clauses += [[first, second], [-first, -second]]
        result = pycosat.solve(clauses, prop_limit=self.limit)
        if result == "UNKNOWN":
            return None
        return result != "UNSAT"

    def equal(self, patched, patched_net, frozen, frozen_net):
        first = self.literal(patched, patched_net)
        second = self.literal(frozen, frozen_net)
        return self.differ(first, second, [(patched, [patched_net]), (frozen, [frozen_net])]) is False

    # A proved equality joins every later proof as a cut, so that two large
    # cones built differently are compared a level at a time.
    def learn(self, patched, patched_net, frozen, frozen_net):
        first = self.literal(patched, patched_net)
        second = self.literal(frozen, frozen_net)
        self.known += [[-first, second], [first, -second]]

    # Whether both nets can be high at once.
    def overlap(self, first_design, first_net, second_design, second_net, extra_cones=(), extra=()):
        first = self.literal(first_design, first_net)
        second = self.literal(second_design, second_net)
        clauses = list(self.constant) + list(self.known) + list(extra) + [[first], [second]]
        seen = set()
        for design, nets in [(first_design, [first_net]), (second_design, [second_net])] + list(extra_cones):
            self.cone_clauses(design, nets, clauses, seen)
        result = pycosat.solve(clauses, prop_limit=self.limit)
        if result == "UNKNOWN":
            return None
        return result != "UNSAT"


# NETLIST MODEL
# Every pin expanded to single bits: (instance, pin) with bus bits named
# pin[i], and each bit's net resolved through assigns.
class Design:
    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for instance in self.netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"{path}: no library cell {instance.cell} for {instance.name}")
            bits = {}
            for pin, (net, _, _) in instance.pins.items():
                for bit, bit_net in self.expand(pin, net):
                    bits[bit] = bit_net
                    if bit_net is None:
                        continue
                    direction = cell.directions.get(pin.split("[")[0])
                    if direction is None:
                        raise NetlistError(f"{path}: {instance.cell} has no pin {pin}")
                    if direction == "output":
                        self.drivers[bit_net] = (instance, bit)
                    else:
                        self.loads.setdefault(bit_net, []).append((instance, bit))
            self.pins[instance.name] = bits
        self.inputs = {bit for bit, direction in self.netlist.ports.items() if direction == "input"}
        self.outputs = {bit for bit, direction in self.netlist.ports.items() if direction == "output"}
        self.rewired = {}
        self.partner = None

    # A net of this design whose loads read a net of the partner design.
    # Scan inputs keep the old net, and so do buffers that feed only them,
    # so that the chains shift as before.
    def scan_only(self, instance, bit):
        kind = self.kind(instance)
        if kind == "register":
            return bit in SCAN_PINS
        if kind != "logic" or not re.match(r"^(BUF|HB)", instance.cell):
            return False
        outputs = [net for name, net in self.pins[instance.name].items()
                   if self.cells[instance.cell].directions.get(name) == "output" and net is not None]
        return all(self.loads.get(net) and all(self.scan_only(load, load_bit) for load, load_bit in self.loads[net])
                   for net in outputs)

    def rewire(self, net, name, partner_net, inverted):
        moved = [(instance, bit) for instance, bit in self.loads.get(net, []) if not self.scan_only(instance, bit)]
        if not moved:
            raise NetlistError(f"net {net} has no load to move")
        for instance, bit in moved:
            self.pins[instance.name][bit] = name
        self.loads[net] = [load for load in self.loads[net] if load not in moved]
        self.loads[name] = moved
        self.rewired[name] = (partner_net, inverted)
        return moved

    def expand(self, pin, net):
        if isinstance(net, tuple):
            flat = []
            for part in net:
                flat.extend(part if isinstance(part, tuple) else (part,))
            count = len(flat)
            return [(f"{pin}[{count - 1 - index}]", self.resolve(part)) for index, part in enumerate(flat)]
        return [(pin, self.resolve(net))]

    def resolve(self, net):
        if net is None:
            return None
        if "'" in net:
            return net
        return self.netlist.resolve(net)

    def kind(self, instance):
        cell = self.cells[instance.cell]
        if cell.macro:
            return "macro"
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "register"
        return "logic"


def constant_value(text):
    digits = text.split("'")[1][1:].replace("_", "")
    if set(digits) - {"0", "1"}:
        raise NetlistError(f"constant {text} holds x or z")
    return MASK if int(digits, 2 if text.split("'")[1][0] in "bB" else 10) else 0


# SIMULATION
# Both netlists see the same random words on every leaf: input ports,
# register outputs, clock gate outputs and macro outputs, keyed by name.
class Simulator:
    def __init__(self, design, seed, partner=None):
        self.partner = partner
        self.design = design
        self.values = {}
        self.seed = seed
        self.functions = {}
        self.buses = {}

    # The bits of one bus share a value in each word: even random bits, a
    # small number (shifted by up to three places, since buses such as a
    # word address start at bit 2), one bit set, or all clear or all set.
    # Decodes of a bus against a constant, such as a register address, then
    # turn over too.
    def leaf(self, key):
        match = re.match(r"^(.*?)\[(\d+)\]([^\[\]]*)$", key)
        bus, index = (match.group(1) + match.group(3), int(match.group(2))) if match else (key, 0)
        if bus not in self.buses:
            source = numpy.random.default_rng(list(f"{self.seed}:{bus}".encode()))
            mode = source.random(WIDTH)
            small = source.integers(0, 64, WIDTH, dtype=numpy.uint64) << source.integers(0, 4, WIDTH, dtype=numpy.uint64)
            position = source.integers(0, 64, WIDTH)
            self.buses[bus] = (mode, small, position)
        mode, small, position = self.buses[bus]
        own = numpy.random.default_rng(list(f"{self.seed}:{key}".encode())).integers(0, 2, WIDTH, dtype=numpy.uint8)
        shifted = (small >> numpy.uint64(index)) & numpy.uint64(1) if index < 64 else numpy.zeros(WIDTH, numpy.uint64)
        bits = numpy.where(mode < 0.4, own, 0)
        bits = numpy.where((mode >= 0.4) & (mode < 0.7), shifted.astype(numpy.uint8), bits)
        bits = numpy.where((mode >= 0.7) & (mode < 0.85), (position == index).astype(numpy.uint8), bits)
        bits = numpy.where(mode >= 0.93, 1, bits).astype(numpy.uint8)
        words = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")

        # A flop's QN holds the complement, and the patterns are meant for
        # the register's value.
        return words ^ MASK if key.endswith(":QN") else words

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current is None:
                raise NetlistError("an open pin in a cone")
            if "'" in current:
                self.values[current] = constant_value(current)
                stack.pop()
                continue
            if current in self.design.rewired:
                patched_net, inverted = self.design.rewired[current]
                self.values[current] = self.partner.value(patched_net) ^ (MASK if inverted else 0)
                stack.pop()
                continue
            if current in self.design.inputs:
                self.values[current] = self.leaf(f"port:{current}")
                stack.pop()
                continue
            if current not in self.design.drivers:
                self.values[current] = self.leaf(f"undriven:{current}")
                stack.pop()
                continue
            instance, pin = self.design.drivers[current]
            kind = self.design.kind(instance)
            if kind != "logic":
                self.values[current] = self.leaf(f"{kind}:{instance.name}:{pin}")
                stack.pop()
                continue
            cell = self.design.cells[instance.cell]
            pins = self.design.pins[instance.name]
            waiting = [pins[name] for name, direction in cell.directions.items()
                       if direction == "input" and pins.get(name) is not None and pins[name] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {name: self.values[pins[name]] if pins.get(name) is not None else 0
                      for name, direction in cell.directions.items() if direction == "input"}
            for output, function in cell.functions.items():
                if output in pins and pins[output] is not None:
                    key = (instance.cell, output)
                    if key not in self.functions:
                        self.functions[key] = compile_function(function)
                    self.values[pins[output]] = self.functions[key](inputs) & MASK
            if current not in self.values:
                raise NetlistError(f"{instance.cell} gives no function for {pin}")
            stack.pop()
        return self.values[net]


# ENDPOINTS
# Data inputs of registers and clock gates, macro inputs and output ports,
# keyed by instance and pin so that both netlists name them alike.
def endpoints(design, skip_ports):
    points = {}
    for instance in design.netlist.instances.values():
        kind = design.kind(instance)
        if kind == "logic":
            continue
        cell = design.cells[instance.cell]
        for bit, net in design.pins[instance.name].items():
            pin = bit.split("[")[0]
            if cell.directions.get(pin) != "input" or pin in cell.clock_pins or pin == "CLK":
                continue
            if kind == "register" and pin in SCAN_PINS:
                continue
            if net is not None:
                points[f"{kind}:{instance.name}:{bit}"] = net
    for port in design.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            points[f"port:{port}"] = port
    return points


# PATCH
# The cone behind each changed endpoint is copied gate by gate from the
# patched netlist until it reaches a net that the solver proves equal to a
# net of the database, or a register. An endpoint counts as changed when
# its words differ under any seed or it reaches a new register, so one that
# differs only where no word goes is missed, and equivalence finds it.
class Patch:
    def __init__(self, frozen, patched, frozen_sim, patched_sim, scan_twins, checks, prover):
        self.checks = checks
        self.prover = prover
        self.proofs = {}
        self.frozen = frozen
        self.patched = patched
        self.frozen_sim = frozen_sim
        self.patched_sim = patched_sim
        self.scan_twins = scan_twins
        self.by_value = {}
        self.fresh_nets = {}
        self.repairs = 0
        self.notes = []
        self.repair_tries = 20
        self.inverter = "INVx1_ASAP7_75t_L"
        self.and_or = "AO22x1_ASAP7_75t_L"
        self.and_or_one = "AO21x1_ASAP7_75t_L"
        self.both = "AND2x2_ASAP7_75t_L"
        self.either = "OR2x2_ASAP7_75t_L"
        self.copies = {}
        self.net_map = {}
        self.lines = []
        self.new_registers = {}
        self.cell_count = 0
        self.net_count = 0
        self.frozen_fresh_nets = {}
        self.swept = set()
        self.inverted = {}
        self.fresh_db_allowed = True

        # Nets of the database by their words, a net driven by logic other
        # than a buffer first.
        ranked = []
        for net in list(frozen.drivers) + sorted(frozen.inputs):
            words = frozen_sim.value(net)
            if words in (0, MASK):
                continue
            driver = frozen.drivers.get(net)
            buffered = driver is not None and re.match(r"^(BUF|HB)", driver[0].cell) is not None
            ranked.append((buffered, net, words))
        for buffered, net, words in sorted(ranked, key=lambda entry: entry[0]):
            self.by_value.setdefault(words, []).append(net)

    # Whether a net of the patched netlist reaches back to a new register
    # through logic. Such a net can match no net of the database, however
    # rarely the new register decides it.
    def fresh(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.fresh_nets:
                stack.pop()
                continue
            driver = self.patched.drivers.get(current)
            if driver is None:
                self.fresh_nets[current] = False
                stack.pop()
                continue
            instance, _ = driver
            kind = self.patched.kind(instance)
            if kind != "logic":
                self.fresh_nets[current] = kind == "register" and instance.name not in self.frozen.netlist.instances
                stack.pop()
                continue
            inputs = [input_net for bit, input_net in self.patched.pins[instance.name].items()
                      if input_net is not None and "'" not in input_net
                      and self.patched.cells[instance.cell].directions.get(bit.split("[")[0]) == "input"]
            waiting = [input_net for input_net in inputs if input_net not in self.fresh_nets]
            if waiting:
                stack.extend(waiting)
                continue
            self.fresh_nets[current] = any(self.fresh_nets[input_net] for input_net in inputs)
            stack.pop()
        return self.fresh_nets[net]

    # Whether a net of the database reaches back to a rewired net through
    # logic, so that it carries some of the patched netlist's new state.
    def frozen_fresh(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.frozen_fresh_nets:
                stack.pop()
                continue
            if current is None or "'" in current:
                self.frozen_fresh_nets[current] = False
                stack.pop()
                continue
            if current in self.frozen.rewired:
                self.frozen_fresh_nets[current] = True
                stack.pop()
                continue
            driver = self.frozen.drivers.get(current)
            if driver is None or self.frozen.kind(driver[0]) != "logic":
                self.frozen_fresh_nets[current] = False
                stack.pop()
                continue
            instance, _ = driver
            inputs = [input_net for bit, input_net in self.frozen.pins[instance.name].items()
                      if input_net is not None and "'" not in input_net
                      and self.frozen.cells[instance.cell].directions.get(bit.split("[")[0]) == "input"]
            waiting = [input_net for input_net in inputs if input_net not in self.frozen_fresh_nets]
            if waiting:
                stack.extend(waiting)
                continue
            self.frozen_fresh_nets[current] = any(self.frozen_fresh_nets[input_net] for input_net in inputs)
            stack.pop()
        return self.frozen_fresh_nets[net]

    # Nets of the patched cone behind a net, through logic, the leaves
    # included, nearest first, so that a large cone cut at the limit still
    # holds the nets next to its endpoint.
    def cone(self, net, limit=4000):
        seen = set()
        work = collections.deque([net])
        while work and len(seen) < limit:
            current = work.popleft()
            if current in seen or current is None or "'" in current:
                continue
            seen.add(current)
            driver = self.patched.drivers.get(current)
            if driver is None or self.patched.kind(driver[0]) != "logic":
                continue
            instance = driver[0]
            cell = self.patched.cells[instance.cell]
            for bit, input_net in self.patched.pins[instance.name].items():
                if cell.directions.get(bit.split("[")[0]) == "input":
                    work.append(input_net)
        return seen

    # Gates that a reference to the net would copy, counted without copying.
    def cost(self, net, counted=None):
        counted = set() if counted is None else counted
        work = [net]
        total = 0
        while work:
            current = work.pop()
            if current in counted or "'" in current or current in self.net_map:
                continue
            counted.add(current)
            words = self.patched_sim.value(current)
            if self.match(current, words) is not None:
                continue
            driver = self.patched.drivers.get(current)
            if driver is None or self.patched.kind(driver[0]) != "logic":
                continue
            instance = driver[0]
            if instance.name in self.copies:
                continue
            total += 1
            cell = self.patched.cells[instance.cell]
            for bit, input_net in self.patched.pins[instance.name].items():
                if input_net is not None and cell.directions.get(bit.split("[")[0]) == "input":
                    work.append(input_net)
        return total

    # REPAIR OF A CHANGED ENDPOINT
    # Rather than the whole new cone, the endpoint may keep its old net and
    # take a new value only where some net s of the new cone is high:
    # (old & !s) | (s & x), or old | (s & x) with one gate where the old net
    # is low wherever s is high (a register that read as zero). Candidates
    # come from the simulated words, the cheapest in copied gates first,
    # and the first that the solver proves is kept.
    # Nets of the patched cone in order from the leaves, each one matched
    # to a net of the database where the solver proves them equal, with the
    # matches below it already known to the solver.
    def sweep(self, net):
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen or current is None or "'" in current:
                continue
            seen.add(current)
            stack.append((current, True))
            driver = self.patched.drivers.get(current)
            if driver is None or self.patched.kind(driver[0]) != "logic":
                continue
            instance = driver[0]
            cell = self.patched.cells[instance.cell]
            for bit, input_net in self.patched.pins[instance.name].items():
                if cell.directions.get(bit.split("[")[0]) == "input" and input_net not in seen:
                    stack.append((input_net, False))
        learned = 0
        for current in order:
            if current in self.swept:
                continue
            self.swept.add(current)
            driver = self.patched.drivers.get(current)
            if driver is None or self.patched.kind(driver[0]) != "logic":
                continue
            matched = self.match(current, self.patched_sim.value(current))
            if matched is not None:
                self.prover.learn(self.patched, current, self.frozen, matched)
                learned += 1
        return learned

    def repair(self, old_net, new_net):
        self.sweep(new_net)
        old_words = self.frozen_sim.value(old_net)
        new_words = self.patched_sim.value(new_net)
        difference = old_words ^ new_words
        nets = sorted(self.cone(new_net))
        values = {net: self.patched_sim.value(net) for net in nets}
        covers = []
        for net in nets:
            for inverted in (False, True):
                words = values[net] ^ (MASK if inverted else 0)
                if words not in (0, MASK) and difference & ~words & MASK == 0:
                    covers.append((bin(words).count("1"), net, inverted, words))
        covers.sort()

        # One net as the select, else the AND of two of the tightest.
        for selects in ([[entry] for entry in covers],
                        [[first, second] for index, first in enumerate(covers[:30]) for second in covers[index + 1:30]]):
            candidates = []
            for select in selects:
                select_words = MASK
                for entry in select:
                    select_words &= entry[3]
                if select_words == 0:
                    continue
                target = new_words & select_words
                select_cost = sum(self.cost(entry[1]) + int(entry[2]) for entry in select) + len(select) - 1
                terms = [(entry[1], entry[2]) for entry in select]
                if target in (0, select_words):
                    candidates.append((select_cost + 1, terms, "const", "0" if target == 0 else "1", "mux"))
                for net in nets:
                    for inverted in (False, True):
                        if ((values[net] ^ (MASK if inverted else 0)) & select_words) == target:
                            value_cost = select_cost + self.cost(net) + int(inverted)
                            candidates.append((value_cost + 2, terms, net, inverted, "mux"))
                            candidates.append((value_cost + 1, terms, net, inverted, "or"))
            tried = 0
            for candidate in sorted(candidates, key=lambda entry: entry[0]):
                if not self.repair_holds(old_net, new_net, candidate):
                    continue
                if self.repair_proved(old_net, new_net, candidate):
                    return candidate
                tried += 1
                if tried >= self.repair_tries:
                    break
        return None

    def repair_holds(self, old_net, new_net, candidate):
        _, terms, value_net, value_inverted, form = candidate
        for frozen_sim, patched_sim in self.checks:
            select_words = MASK
            for net, inverted in terms:
                select_words &= patched_sim.value(net) ^ (MASK if inverted else 0)
            if value_net == "const":
                value_words = MASK if value_inverted == "1" else 0
            else:
                value_words = patched_sim.value(value_net) ^ (MASK if value_inverted else 0)
            kept = frozen_sim.value(old_net) & (MASK if form == "or" else ~select_words)
            result = (kept | select_words & value_words) & MASK
            if result != patched_sim.value(new_net):
                return False
        return True

    def repair_proved(self, old_net, new_net, candidate):
        _, terms, value_net, value_inverted, form = candidate
        prover = self.prover
        old = prover.literal(self.frozen, old_net)
        literals = [prover.literal(self.patched, net) * (-1 if inverted else 1) for net, inverted in terms]
        select_literal = prover.new()
        extra = [[-select_literal, literal] for literal in literals] + [[select_literal] + [-literal for literal in literals]]
        nets = [new_net] + [net for net, _ in terms]
        if value_net == "const":
            value = prover.true if value_inverted == "1" else -prover.true
        else:
            value = prover.literal(self.patched, value_net) * (-1 if value_inverted else 1)
            nets.append(value_net)
        kept = prover.new()
        taken = prover.new()
        result = prover.new()
        if form == "or":
            extra += [[-kept, old], [kept, -old]]
        else:
            extra += [[-kept, old], [-kept, -select_literal], [kept, -old, select_literal]]
        extra += [[-taken, select_literal], [-taken, value], [taken, -select_literal, -value],
                  [-result, kept, taken], [result, -kept], [result, -taken]]
        differs = prover.differ(result, prover.literal(self.patched, new_net),
                                [(self.patched, nets), (self.frozen, [old_net])], extra)
        return differs is False

    def invert(self, reference):
        if reference[0] == "const":
            return ("const", "0" if reference[1] == "1" else "1")
        if reference in self.inverted:
            return self.inverted[reference]
        net = self.new_net()
        self.inverted[reference] = ("new", net)
        self.cell_count += 1
        name = f"eco_cell_{self.cell_count}"
        self.lines.append(("cell", name, self.inverter))
        self.lines.append(("connect", name, "Y", "new", net))
        self.lines.append(("connect", name, "A", *reference))
        return ("new", net)

    # A constant value needs one gate less: old & !s, or old | s.
    def apply_repair(self, old_net, choice):
        _, terms, value_net, value_inverted, form = choice
        references = []
        for net, inverted in terms:
            reference = self.reference(net)
            references.append(self.invert(reference) if inverted else reference)
        select_reference = references[0]
        if len(references) > 1:
            select_reference = self.gate(self.both, [("A", references[0]), ("B", references[1])])
        if value_net == "const" and value_inverted == "1":
            reference = self.gate(self.either, [("A", ("db", old_net)), ("B", select_reference)])
        elif value_net == "const":
            reference = self.gate(self.both, [("A", ("db", old_net)), ("B", self.invert(select_reference))])
        else:
            value_reference = self.reference(value_net)
            if value_inverted:
                value_reference = self.invert(value_reference)
            if form == "or":
                reference = self.gate(self.and_or_one, [("A1", select_reference), ("A2", value_reference),
                                                        ("B", ("db", old_net))])
            else:
                reference = self.gate(self.and_or, [("A1", ("db", old_net)), ("A2", self.invert(select_reference)),
                                                    ("B1", select_reference), ("B2", value_reference)])
        self.repairs += 1
        return reference

    def gate(self, master, pins):
        net = self.new_net()
        self.cell_count += 1
        name = f"eco_cell_{self.cell_count}"
        self.lines.append(("cell", name, master))
        self.lines.append(("connect", name, "Y", "new", net))
        for pin, reference in pins:
            self.lines.append(("connect", name, pin, *reference))
        return ("new", net)

    # A match on the words of one seed is taken only if the nets also agree
    # under every other seed and the solver proves them equal. Near-constant
    # decodes (one wave of 32 against another) agreed on all but one to
    # three words of 4,096.
    def agrees(self, patched_net, frozen_net):
        key = (patched_net, frozen_net)
        if key not in self.proofs:
            self.proofs[key] = all(patched_sim.value(patched_net) == frozen_sim.value(frozen_net)
                                   for frozen_sim, patched_sim in self.checks) \
                and self.prover.equal(self.patched, patched_net, self.frozen, frozen_net)
        return self.proofs[key]

    # Several nets of the database can share a net's words without being
    # equal to it (a macro output and a mux that passes it), so each is tried.
    # A net that reaches a new register matches only a net of the database
    # behind a rewired net, and while a rewired net's own value is built,
    # none of those, since that would close a loop.
    def match(self, net, words):
        fresh = self.fresh(net)
        if fresh and not self.fresh_db_allowed:
            return None
        candidates = [candidate for candidate in self.by_value.get(words, [])
                      if self.frozen_fresh(candidate) == fresh]
        for candidate in candidates[:8]:
            if self.agrees(net, candidate):
                return candidate
        return None

    def new_net(self, source=""):
        self.net_count += 1
        name = f"eco_net_{self.net_count}"
        self.lines.append(("net", name, source))
        return name

    def register(self, instance):
        if instance.name in self.new_registers:
            return
        master = self.scan_twins.get(instance.cell)
        if master is None:
            raise NetlistError(f"{instance.name}: no scan twin for {instance.cell}")
        self.new_registers[instance.name] = instance
        self.lines.append(("register", instance.name, master))
        pins = self.patched.pins[instance.name]
        for bit, net in pins.items():
            if bit == "QN":
                self.lines.append(("connect", instance.name, bit, "new", self.output_net(net)))
        for bit, net in pins.items():
            if bit == "D":
                self.lines.append(("connect", instance.name, bit, *self.reference(net)))
        siblings = sorted(other.name for other, pin in self.patched.loads.get(pins["CLK"], [])
                          if pin == "CLK" and other.name in self.frozen.netlist.instances
                          and self.patched.kind(other) == "register")
        if not siblings:
            raise NetlistError(f"{instance.name}: no register of the database shares its clock")
        self.lines.append(("clock", instance.name, *siblings))

    def output_net(self, net):
        if net not in self.net_map:
            self.net_map[net] = self.new_net(net)
        return self.net_map[net]

    # A database net, or a new net driven by a copied gate or a new register.
    def reference(self, net):
        if "'" in net:
            return ("const", "1" if constant_value(net) else "0")
        words = self.patched_sim.value(net)
        if net in self.net_map:
            return ("new", self.net_map[net])
        matched = self.match(net, words)
        if matched is not None:
            return ("db", matched)
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the patched netlist has no driver and no match")
        instance, _ = driver
        kind = self.patched.kind(instance)
        if kind == "register" and instance.name not in self.frozen.netlist.instances:
            self.register(instance)
            return ("new", self.net_map[net])
        if kind != "logic":
            raise NetlistError(f"net {net} from {kind} {instance.name} matches no net of the database")
        self.copy(instance)
        return ("new", self.net_map[net])

    def copy(self, instance):
        if instance.name in self.copies:
            return
        self.cell_count += 1
        name = f"eco_cell_{self.cell_count}"
        self.copies[instance.name] = name
        self.lines.append(("cell", name, instance.cell, instance.name))
        cell = self.patched.cells[instance.cell]
        pins = self.patched.pins[instance.name]
        for bit, net in pins.items():
            if net is not None and cell.directions.get(bit.split("[")[0]) == "output":
                self.lines.append(("connect", name, bit, "new", self.output_net(net)))
        for bit, net in pins.items():
            if net is not None and cell.directions.get(bit.split("[")[0]) == "input":
                self.lines.append(("connect", name, bit, *self.reference(net)))


def main():
    parser = argparse.ArgumentParser(description="ECO patch from a patched synthesis onto a routed netlist")
    parser.add_argument("frozen", help="netlist written from the routed database")
    parser.add_argument("patched", help="synthesis of the patched RTL")
    parser.add_argument("--libraries", required=True, help="file listing the Liberty files, one a line")
    parser.add_argument("--macro", action="append", default=[], help="macro master")
    parser.add_argument("--scan-twin", action="append", default=[], help="PLAIN=SCAN flop masters")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports left out, a regular expression")
    parser.add_argument("--rewire", action="append", default=[],
                        help="INSTANCE:PIN=[!]NET: the loads of a database output read a net of the patched netlist")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--checks", type=int, default=3, help="further seeds that every match must pass")
    parser.add_argument("--prop-limit", type=int, default=20000000, help="solver propagations for one proof")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        libraries = [line.strip() for line in open(args.libraries) if line.strip()]
        cells = read_liberty(libraries, set(args.macro))
        frozen = Design(args.frozen, cells)
        patched = Design(args.patched, cells)
    except (NetlistError, OSError, ValueError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2
    sys.setrecursionlimit(100000)

    # REWIRES
    # The loads of a database output move to a net of the patched netlist,
    # where the change puts new logic in front of frozen logic. Both the
    # simulation and the solver see the database with the loads moved.
    frozen.partner = patched
    rewires = []
    try:
        for index, text in enumerate(args.rewire):
            source, target = text.split("=", 1)
            instance_name, pin = source.rsplit(":", 1)
            if instance_name not in frozen.netlist.instances or frozen.pins[instance_name].get(pin) is None:
                raise NetlistError(f"rewire {text}: the database has no pin {source}")
            inverted = target.startswith("!")
            target = target.lstrip("!")
            if target not in patched.drivers:
                raise NetlistError(f"rewire {text}: the patched netlist has no net {target}")
            name = f"eco_rewire_{index}"
            moved = frozen.rewire(frozen.pins[instance_name][pin], name, target, inverted)
            rewires.append((text, name, target, inverted, moved))
    except (NetlistError, ValueError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2

    patched_sim = Simulator(patched, args.seed)
    frozen_sim = Simulator(frozen, args.seed, patched_sim)
    twins = dict(pair.split("=") for pair in args.scan_twin)

    # CHANGED ENDPOINTS
    old_points = endpoints(frozen, args.skip_port)
    new_points = endpoints(patched, args.skip_port)
    removed = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    checks = []
    for index in range(args.checks):
        check_patched = Simulator(patched, f"{args.seed}.{index}")
        checks.append((Simulator(frozen, f"{args.seed}.{index}", check_patched), check_patched))
    prover = Prover(args.prop_limit)
    patch = Patch(frozen, patched, frozen_sim, patched_sim, twins, checks, prover)

    # An endpoint whose cone reaches a new register is unchanged only if its
    # old cone reaches a rewired net and the solver proves the two equal.
    def endpoint_changed(key):
        old_net, new_net = old_points[key], new_points[key]
        if any(frozen_words.value(old_net) != patched_words.value(new_net)
               for frozen_words, patched_words in [(frozen_sim, patched_sim)] + checks):
            return True
        fresh = patch.fresh(new_net)
        if fresh != patch.frozen_fresh(old_net):
            return True
        return fresh and not prover.equal(patched, new_net, frozen, old_net)

    changed = sorted(key for key in set(old_points) & set(new_points) if endpoint_changed(key))
    removed_registers = sorted({key.split(":")[1] for key in removed if key.startswith("register:")})
    if removed:
        print(f"eco_patch: {len(removed)} endpoints of the database are gone from the patched netlist, "
              f"such as {removed[:5]}", file=sys.stderr)
        return 1

    # COPIES
    for key in added:
        kind, name, _ = key.split(":")
        if kind != "register":
            print(f"eco_patch: new endpoint {key} is not a register", file=sys.stderr)
            return 1
        patch.register(patched.netlist.instances[name])
    # The rewired nets' values come first, built without any database net
    # behind a rewired net.
    patch.fresh_db_allowed = False
    for text, name, target, inverted, moved in rewires:
        before = patch.cell_count
        reference = patch.reference(target)
        if inverted:
            reference = patch.invert(reference)
        for instance, bit in moved:
            patch.lines.append(("reconnect", instance.name, bit, *reference))
        patch.notes.append(f"rewired {text} {len(moved)} loads {patch.cell_count - before} gates")
    patch.fresh_db_allowed = True

    for key in changed:
        kind, name = key.split(":")[:2]
        old_net = old_points[key]
        choice = None
        if "'" not in old_net:
            choice = patch.repair(old_net, new_points[key])
        before = patch.cell_count
        if choice is not None and choice[0] < patch.cost(new_points[key]):
            reference = patch.apply_repair(old_net, choice)
            patch.notes.append(f"repaired {key} {patch.cell_count - before} gates")
        else:
            reference = patch.reference(new_points[key])
            patch.notes.append(f"copied {key} {patch.cell_count - before} gates")
        if kind == "port":
            patch.lines.append(("reconnect_port", name, *reference))
        else:
            patch.lines.append(("reconnect", name, key.split(":")[2], *reference))

    with open(args.out, "w") as out:
        for line in patch.lines:
            out.write("\t".join(line) + "\n")
    with open(args.report, "w") as report:
        report.write(f"endpoints {len(old_points)} in the database, {len(new_points)} patched\n")
        report.write(f"new registers {len(patch.new_registers)}\n")
        report.write(f"changed endpoints {len(changed)}\n")
        report.write(f"new gates {patch.cell_count}\n")
        report.write(f"endpoints repaired on their old net {patch.repairs}\n")
        report.write(f"new nets {patch.net_count}\n")
        report.write(f"removed registers {len(removed_registers)}\n")
        for note in patch.notes:
            report.write(note + "\n")
        for name in sorted(patch.new_registers):
            report.write(f"register {name}\n")
    print(f"eco_patch: {len(patch.new_registers)} new registers, {len(changed)} changed endpoints, "
          f"{patch.cell_count} gates copied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
