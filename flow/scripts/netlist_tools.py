#!/usr/bin/env python3
# ============================================================================
# netlist_tools.py : gate netlist evaluation, net search and fanout
# ============================================================================

import argparse
import json
import os
import random
import re
import sys
import time

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")

# Exhaustive up to this many free inputs, signatures beyond it.
EXHAUSTIVE_LIMIT = 16
SIGNATURE_WIDTH = 4096
CONFIRM_ROUNDS = 32

# Functional mode: the scan and test inputs are held low.
HELD_LOW = ("scan_en", "test_mode")


# ---------------------------------------------------------------- liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.state_outputs = set()
        self.latch = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def sequential(self):
        return self.flop is not None or self.latch or bool(self.state_outputs)


def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)


def parse_function(text):
    """Liberty boolean function to a Python expression; M is the all-ones mask."""
    tokens = tokenize_function(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            value = "(M ^ " + parse_unary() + ")"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = "v_" + token
        while peek() == "'":
            take()
            value = "(M ^ " + value + ")"
        return value

    expression = parse_or()
    if position[0] != len(tokens):
        raise ValueError("trailing tokens in function: " + text)
    return expression


def function_inputs(text):
    return sorted({token for token in tokenize_function(text) if re.match(r"[A-Za-z_]", token)})


def compile_function(text, pins):
    expression = parse_function(text)
    arguments = ", ".join("v_" + pin for pin in pins)
    return eval("lambda M, " + arguments + ": " + expression) if pins else eval("lambda M: " + expression)


class Library:
    def __init__(self, path=LIBERTY):
        self.cells = {}
        self.read(path)

    def read(self, path):
        stack = []
        cell = None
        pin = None
        with open(path) as handle:
            for raw in handle:
                line = raw.strip()
                header = re.match(r'^(\w+)\s*\(([^)]*)\)\s*\{', line)
                if header:
                    kind, argument = header.group(1), header.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = Cell(argument)
                        self.cells[argument] = cell
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = argument
                    elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                        if kind == "ff":
                            cell.flop = {"state": [name.strip().strip('"') for name in argument.split(",")]}
                        else:
                            cell.latch = True
                    continue
                attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    context = stack[-1] if stack else None
                    if context == "pin" and len(stack) == 3:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "state_function":
                            cell.state_outputs.add(pin)
                    elif context == "ff" and len(stack) == 3:
                        cell.flop[key] = value
                if line.endswith("}") and not header:
                    for _ in range(line.count("}") - line.count("{")):
                        kind = stack.pop()
                        if kind == "cell":
                            cell = None
                        elif kind == "pin":
                            pin = None


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
        index = 0
        count = len(tokens)

        def net_reference(start):
            """A net expression from tokens[start]; returns (list of net names, next index)."""
            token = tokens[start]
            if token == "{":
                nets = []
                position = start + 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    part, position = net_reference(position)
                    nets.extend(part)
                return nets, position + 1
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], start + 1
            name = token[1:] if token.startswith("\\") else token
            if token.startswith("\\") and re.match(r"^(\w+)\[\d+\]$", name) \
                    and name.split("[")[0] in self.vectors:
                raise ValueError("escaped name %s is also a bit of the vector %s" % (token, name.split("[")[0]))
            position = start + 1
            if position < count and tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    step = -1 if high >= low else 1
                    return (["%s[%d]" % (name, bit) for bit in range(high, low + step, step)],
                            position + 5)
                return ["%s[%d]" % (name, high)], position + 3
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
            return [name], position

        while index < count:
            token = tokens[index]
            if token == "module":
                self.module = tokens[index + 1]
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif token in ("input", "output", "inout", "wire"):
                index += 1
                bounds = None
                if tokens[index] == "[":
                    bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = tokens[index][1:] if tokens[index].startswith("\\") else tokens[index]
                        if bounds:
                            self.vectors[name] = bounds
                        if token != "wire":
                            self.ports[name] = token
                    index += 1
                index += 1
            elif token == "assign":
                left, index = net_reference(index + 1)
                index += 1
                right, index = net_reference(index)
                index += 1
                for target, source in zip(left, right):
                    self.instances["$assign$%s" % target] = Instance(
                        "$assign$%s" % target, "$buffer", {"A": [source], "X": [target]})
            elif token == "endmodule":
                index += 1
            else:
                cell = token
                name = tokens[index + 1]
                name = name[1:] if name.startswith("\\") else name
                index += 2
                if tokens[index] != "(":
                    raise ValueError("unexpected %r after %s %s" % (tokens[index], cell, name))
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        index += 3
                        if tokens[index] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], index = net_reference(index)
                        index += 1
                    else:
                        index += 1
                index += 2
                self.instances[name] = Instance(name, cell, pins)

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


def register_name(instance_name):
    """Register of a flop instance: the name without Yosys's cell suffix."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance_name)


# ---------------------------------------------------------------- evaluation
class Design:
    """A netlist with its cells' functions, ready for bit-parallel evaluation.

    Free variables are the input ports, the flops (by register name), and
    the outputs of cells without a combinational function (macros, clock
    gates), named instance/pin."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.variables = {}
        self.gates = []
        compiled = {}

        for port in netlist.port_bits("input"):
            self.variables[port] = ("port", port)
            self.driver[port] = ("port", port)
        for instance in netlist.instances.values():
            if instance.cell == "$buffer":
                cell = None
            else:
                cell = library.cells.get(instance.cell)
            for pin, nets in instance.pins.items():
                direction = "output" if instance.cell == "$buffer" and pin == "X" else (
                    "input" if instance.cell == "$buffer" else (
                        cell.directions.get(pin, "input") if cell else self.macro_direction(instance, pin)))
                for bit, net in enumerate(nets):
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.driver[net] = (instance.name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin, bit))
            if instance.cell == "$buffer":
                self.gates.append((instance, lambda M, v_A: v_A, ["A"], "X"))
                continue
            if cell is None:
                for pin, nets in instance.pins.items():
                    if self.macro_direction(instance, pin) == "output":
                        for bit, net in enumerate(nets):
                            self.variables[net] = ("macro", "%s/%s[%d]" % (instance.name, pin, bit))
                continue
            if cell.flop is not None:
                register = register_name(instance.name)
                self.registers[register] = instance
                for pin in cell.outputs:
                    if pin in instance.pins and instance.pins[pin]:
                        net = instance.pins[pin][0]
                        inverted = cell.functions.get(pin) == cell.flop["state"][1]
                        self.variables[net] = ("register", register, inverted)
                continue
            for pin in cell.outputs:
                if pin not in instance.pins or not instance.pins[pin]:
                    continue
                net = instance.pins[pin][0]
                function = cell.functions.get(pin)
                if function is None or cell.latch or pin in cell.state_outputs:
                    self.variables[net] = ("cell", "%s/%s" % (instance.name, pin))
                    continue
                key = (cell.name, pin)
                if key not in compiled:
                    arguments = function_inputs(function)
                    compiled[key] = (compile_function(function, arguments), arguments)
                evaluate, arguments = compiled[key]
                self.gates.append((instance, evaluate, arguments, pin))

        self.order = self.sort_gates()

    @staticmethod
    def macro_direction(instance, pin):
        # SRAM macros: data and control in, dout out
        return "output" if pin.startswith("dout") else "input"

    def sort_gates(self):
        output_net = {}
        for index, (instance, _, _, pin) in enumerate(self.gates):
            output_net[index] = instance.pins[pin][0]
        produced = {net: index for index, net in output_net.items()}
        waiting = {}
        pending = {}
        ready = []
        for index, (instance, _, arguments, _) in enumerate(self.gates):
            count = 0
            for argument in arguments:
                nets = instance.pins.get(argument, [])
                if nets and nets[0] in produced:
                    waiting.setdefault(nets[0], []).append(index)
                    count += 1
            pending[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for follower in waiting.get(output_net[index], []):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(self.gates):
            raise ValueError("combinational loop through %d cells" % (len(self.gates) - len(order)))
        return order

    # -------------------------------------------------------------- values
    def variable_names(self):
        names = set()
        for kind in self.variables.values():
            names.add(kind[1])
        return names

    def evaluate(self, values, width, cone=None):
        """Net values for VALUES (variable name to int of WIDTH bits)."""
        mask = (1 << width) - 1
        net_value = {}
        for net, kind in self.variables.items():
            value = 0 if kind[1] in HELD_LOW else values.get(kind[1], 0)
            if kind[0] == "register" and kind[2]:
                value = mask ^ value
            net_value[net] = value
        net_value["1'b0"] = 0
        net_value["1'b1"] = mask
        for index in self.order:
            if cone is not None and index not in cone:
                continue
            instance, function, arguments, pin = self.gates[index]
            inputs = []
            for argument in arguments:
                nets = instance.pins.get(argument)
                inputs.append(net_value.get(nets[0], 0) if nets else 0)
            net_value[instance.pins[pin][0]] = function(mask, *inputs)
        return net_value

    def cone(self, nets):
        """Gate indices and free variables in the fan-in cones of NETS."""
        if not hasattr(self, "by_output"):
            self.by_output = {self.gates[index][0].pins[self.gates[index][3]][0]: index
                              for index in range(len(self.gates))}
        by_output = self.by_output
        seen = set()
        support = set()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.variables:
                support.add(self.variables[net][1])
                continue
            index = by_output.get(net)
            if index is None:
                continue
            seen.add(index)
            instance, _, arguments, _ = self.gates[index]
            for argument in arguments:
                for source in instance.pins.get(argument, []):
                    stack.append(source)
        return seen, support

    def next_state(self, register, net_value, width):
        """The register's next state from its cell's ff group, scan pins as wired."""
        instance = self.registers[register]
        cell = self.library.cells[instance.cell]
        if "compiled" not in cell.flop:
            arguments = function_inputs(cell.flop["next_state"])
            cell.flop["compiled"] = (compile_function(cell.flop["next_state"], arguments), arguments)
        function, arguments = cell.flop["compiled"]
        mask = (1 << width) - 1
        inputs = []
        for argument in arguments:
            if argument == cell.flop["state"][0]:
                inputs.append(net_value[instance.pins["Q"][0]] if "Q" in instance.pins else 0)
            else:
                nets = instance.pins.get(argument)
                inputs.append(net_value.get(nets[0], 0) if nets else 0)
        return function(mask, *inputs)

    def reset_kind(self, register):
        cell = self.library.cells[self.registers[register].cell]
        if "clear" in cell.flop:
            return "clear"
        if "preset" in cell.flop:
            return "preset"
        return "none"

    def fanout(self, net):
        """Endpoints reached from NET: (kind, name, pin) of registers, macros, ports and cells."""
        ports = set(self.netlist.port_bits("output"))
        endpoints = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ports:
                endpoints.add(("port", current, ""))
            for instance_name, pin, _ in self.loads.get(current, []):
                endpoints.update(self.load_endpoints(instance_name, pin, stack))
        return endpoints

    def load_endpoints(self, instance_name, pin, stack):
        instance = self.netlist.instances[instance_name]
        cell = self.library.cells.get(instance.cell)
        if instance.cell == "$buffer":
            stack.append(instance.pins["X"][0])
            return set()
        if cell is None:
            return {("macro", instance_name, pin)}
        if cell.flop is not None:
            return {("register", register_name(instance_name), pin)}
        if cell.sequential:
            return {("cell", instance_name, pin)}
        for output in cell.outputs:
            if output in instance.pins and instance.pins[output]:
                if output in cell.functions and pin in function_inputs(cell.functions[output]):
                    stack.append(instance.pins[output][0])
        return set()


# ---------------------------------------------------------------- stimulus
def random_values(names, width, generator, bias=None):
    values = {}
    for name in names:
        value = generator.getrandbits(width)
        if bias == "low":
            value &= generator.getrandbits(width) & generator.getrandbits(width)
        elif bias == "high":
            value |= generator.getrandbits(width) | generator.getrandbits(width)
        values[name] = value
    return values


def exhaustive_values(names):
    """Every assignment of NAMES, one pattern per bit: returns (values, width)."""
    width = 1 << len(names)
    values = {}
    for position, name in enumerate(names):
        period = 1 << position
        pattern = ((1 << period) - 1) << period
        length = 2 * period
        while length < width:
            pattern |= pattern << length
            length *= 2
        values[name] = pattern & ((1 << width) - 1)
    return values, width


def expand_bits(specification):
    """NAME[HI:LO] to its bits, most significant first; other names unchanged."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", specification)
    if not match:
        return [specification]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


class Target:
    """A target function over register bits, given as a Python expression on
    named vectors (each vector a list of register names, MSB first)."""

    def __init__(self, expression, vectors):
        self.expression = compile(expression, "<target>", "eval")
        self.vectors = vectors

    def support(self):
        return sorted({bit for bits in self.vectors.values() for bit in bits})

    def evaluate(self, values, width):
        result = 0
        for pattern in range(width):
            scope = {}
            for name, bits in self.vectors.items():
                number = 0
                for bit in bits:
                    number = (number << 1) | ((values.get(bit, 0) >> pattern) & 1)
                scope[name] = number
            if eval(self.expression, scope):
                result |= 1 << pattern
        return result


# ---------------------------------------------------------------- search
def find_nets(design, target_values, support, seed=1, limit=20):
    """Nets whose function equals the target (or its complement).

    TARGET_VALUES(values, width) gives the target's bits on a stimulus.
    Nets are screened on random signatures, then proven exhaustively when
    the joint support is at most EXHAUSTIVE_LIMIT inputs, else confirmed on
    CONFIRM_ROUNDS more rounds of biased random stimulus."""
    generator = random.Random(seed)
    names = sorted(design.variable_names() | set(support))
    width = SIGNATURE_WIDTH
    values = random_values(names, width, generator)
    net_value = design.evaluate(values, width)
    target = target_values(values, width)
    mask = (1 << width) - 1
    matches = []
    for net, value in net_value.items():
        if net.startswith("1'b"):
            continue
        if value == target:
            matches.append((net, False))
        elif value == mask ^ target:
            matches.append((net, True))
    results = []
    for net, inverted in matches:
        cone, net_support = design.cone([net])
        joint = sorted(set(net_support) | set(support))
        if len(joint) <= EXHAUSTIVE_LIMIT:
            exhaustive, exhaustive_width = exhaustive_values(joint)
            exhaustive_mask = (1 << exhaustive_width) - 1
            value = design.evaluate(exhaustive, exhaustive_width, cone)[net]
            expected = target_values(exhaustive, exhaustive_width)
            equal = value == (exhaustive_mask ^ expected if inverted else expected)
            method = "exhaustive over %d inputs" % len(joint)
        else:
            equal = True
            for round_number in range(CONFIRM_ROUNDS):
                bias = (None, "low", "high")[round_number % 3]
                stimulus = random_values(joint, width, generator, bias)
                value = design.evaluate(stimulus, width, cone)[net]
                expected = target_values(stimulus, width)
                if value != (mask ^ expected if inverted else expected):
                    equal = False
                    break
            method = "random, %d patterns over %d inputs" % (width * (CONFIRM_ROUNDS + 1), len(joint))
        if equal:
            # A net that reads inputs beyond the target's may differ only on
            # patterns that random stimulus does not reach.
            results.append({"net": net, "inverted": inverted, "driver": describe_driver(design, net),
                            "support": len(net_support), "method": method,
                            "beyond_target": sorted(set(net_support) - set(support))[:8]})
        if len(results) >= limit:
            break
    return results


def describe_driver(design, net):
    driver = design.driver.get(net)
    if driver is None:
        return "undriven"
    if driver[0] == "port":
        return "port"
    instance = design.netlist.instances[driver[0]]
    return "%s (%s/%s)" % (instance.name, instance.cell, driver[1])


def reference_target(reference, register):
    """Target: REFERENCE's next-state function of REGISTER."""
    def target_values(values, width):
        net_value = reference.evaluate(values, width)
        return reference.next_state(register, net_value, width)
    return target_values


# ---------------------------------------------------------------- cone rebuild
class Rebuild:
    """The gates of REFERENCE to copy into DESIGN so that DESIGN computes the
    nets ROOTS of REFERENCE.

    A reference net is taken from a net of DESIGN that computes it, or its
    complement through a new inverter, wherever one exists, and its driver
    is copied only where none does. Candidates are found on random
    signatures over the free variables of both netlists. Each net taken is
    then checked exhaustively up to EXHAUSTIVE_LIMIT inputs, else on
    CONFIRM_ROUNDS more rounds of biased random stimulus.

    sources maps every reference net that the rebuild reads to ("net", N),
    ("inverted", N), ("copy", INSTANCE, PIN) or ("constant", VALUE), and
    copies lists the copied instances, each before the ones that drive it."""

    ROUNDS = (None, "low", "high", None, "low", "high")

    def __init__(self, design, reference, roots, generator, width=SIGNATURE_WIDTH):
        self.design = design
        self.reference = reference
        self.roots = list(roots)
        self.generator = generator
        self.width = width
        cone, support = reference.cone(self.roots)
        missing = sorted(set(support) - design.variable_names())
        if missing:
            raise ValueError("the reference reads inputs that the design lacks: %s" % missing[:8])
        self.cone = cone
        self.driver = {}
        for index in cone:
            instance, _, _, pin = reference.gates[index]
            self.driver[instance.pins[pin][0]] = (instance, pin)
        self.names = sorted(reference.variable_names() | design.variable_names())
        self.signatures()
        self.rejected = set()
        self.checked = {}
        while not self.plan():
            pass

    def signatures(self):
        mask = (1 << self.width) - 1
        keys = {}
        reference_keys = {}
        for bias in self.ROUNDS:
            values = random_values(self.names, self.width, self.generator, bias)
            for net, value in self.design.evaluate(values, self.width).items():
                keys.setdefault(net, []).append((hash(value), hash(mask ^ value)))
            for net, value in self.reference.evaluate(values, self.width, self.cone).items():
                reference_keys.setdefault(net, []).append(hash(value))
        self.index = {}
        for net in sorted(keys):
            if net.startswith("1'b") or (net not in self.design.driver and net not in self.design.variables):
                continue
            plain = tuple(pair[0] for pair in keys[net])
            complement = tuple(pair[1] for pair in keys[net])
            self.index.setdefault(plain, []).append((net, False))
            self.index.setdefault(complement, []).append((net, True))
        self.keys = {net: tuple(key) for net, key in reference_keys.items()}

    def match(self, net):
        """The design's net for NET, exact ones first: (net, inverted) or None."""
        candidates = [entry for entry in self.index.get(self.keys.get(net), ()) if (net, entry[0]) not in self.rejected]
        candidates.sort(key=lambda entry: entry[1])
        return candidates[0] if candidates else None

    def plan(self):
        """Chooses every source; False when a candidate failed its check."""
        costs = {}

        def copy_cost(net):
            if net not in self.driver:
                return len(self.reference.gates)
            instance, _ = self.driver[net]
            return (0 if instance.cell == "$buffer" else 1) + sum(cost(source) for source in self.arguments(instance))

        def cost(net):
            if net not in costs:
                found = self.match(net)
                if net.startswith("1'b") or (found is not None and not found[1]):
                    costs[net] = 0
                elif found is not None:
                    costs[net] = min(1, copy_cost(net))
                else:
                    costs[net] = copy_cost(net)
            return costs[net]

        self.sources = {}
        self.copies = []
        stack = list(reversed(self.roots))
        while stack:
            net = stack.pop()
            if net in self.sources:
                continue
            found = self.match(net)
            if net.startswith("1'b"):
                self.sources[net] = ("constant", net)
                continue
            if found is not None and (not found[1] or copy_cost(net) > 1):
                self.sources[net] = ("inverted" if found[1] else "net", found[0])
                continue
            if net not in self.driver:
                raise ValueError("no net of the design carries %s" % net)
            instance, pin = self.driver[net]
            arguments = self.arguments(instance)
            if instance.cell == "$buffer":
                self.sources[net] = ("alias", arguments[0])
            else:
                self.sources[net] = ("copy", instance.name, pin)
                if instance.name not in self.copies:
                    self.copies.append(instance.name)
            stack.extend(reversed(arguments))

        for net, source in self.sources.items():
            if source[0] in ("net", "inverted") and (net, source[1]) not in self.checked:
                method = self.check(net, source[1], source[0] == "inverted")
                if method is None:
                    self.rejected.add((net, source[1]))
                    return False
                self.checked[(net, source[1])] = method
        return True

    def arguments(self, instance):
        if instance.cell == "$buffer":
            return [instance.pins["A"][0]]
        cell = self.reference.library.cells[instance.cell]
        pins = set()
        for output in cell.outputs:
            if output in cell.functions:
                pins.update(function_inputs(cell.functions[output]))
        return [instance.pins[pin][0] for pin in sorted(pins) if instance.pins.get(pin)]

    def check(self, net, design_net, inverted):
        """How NET was found equal to DESIGN_NET (or its complement), or None."""
        reference_cone, reference_support = self.reference.cone([net])
        design_cone, design_support = self.design.cone([design_net])
        joint = sorted(set(reference_support) | set(design_support))
        if len(joint) <= EXHAUSTIVE_LIMIT:
            rounds = [exhaustive_values(joint)]
            method = "exhaustive over %d inputs" % len(joint)
        else:
            rounds = [(random_values(joint, self.width, self.generator, (None, "low", "high")[number % 3]), self.width)
                      for number in range(CONFIRM_ROUNDS)]
            method = "random, %d patterns over %d inputs" % (self.width * (CONFIRM_ROUNDS + len(self.ROUNDS)),
                                                             len(joint))
        for values, width in rounds:
            mask = (1 << width) - 1
            expected = self.reference.evaluate(values, width, reference_cone)[net]
            value = self.design.evaluate(values, width, design_cone)[design_net]
            if value != (mask ^ expected if inverted else expected):
                return None
        return method


# ---------------------------------------------------------------- command line
def load(path, library):
    started = time.time()
    design = Design(Netlist(path), library)
    print("%s: %d cells, %d combinational, %d registers, %d free inputs (%.1f s)" % (
        path, len(design.netlist.instances), len(design.gates), len(design.registers),
        len(design.variable_names()), time.time() - started), file=sys.stderr)
    return design


def parse_vectors(specifications):
    vectors = {}
    for specification in specifications or []:
        name, bits = specification.split("=", 1)
        vectors[name] = [bit for part in bits.split(",") for bit in expand_bits(part)]
    return vectors


def main():
    parser = argparse.ArgumentParser(description="Gate netlist evaluation and net search.")
    parser.add_argument("--liberty", default=LIBERTY)
    commands = parser.add_subparsers(dest="command", required=True)

    find = commands.add_parser("find", help="nets whose function equals a target")
    find.add_argument("netlist")
    find.add_argument("--vector", action="append", help="NAME=REG[HI:LO],REG,... (MSB first)")
    find.add_argument("--expr", help="Python expression on the vectors")
    find.add_argument("--reference", help="netlist whose register next state is the target")
    find.add_argument("--register", help="register of the reference netlist")
    find.add_argument("--limit", type=int, default=20)

    loads = commands.add_parser("loads", help="load pins of a net and the registers each reaches")
    loads.add_argument("netlist")
    loads.add_argument("net", nargs="+")

    arguments = parser.parse_args()
    library = Library(arguments.liberty)
    design = load(arguments.netlist, library)

    if arguments.command == "find":
        if arguments.reference:
            reference = load(arguments.reference, library)
            target_values = reference_target(reference, arguments.register)
            instance = reference.registers[arguments.register]
            nets = [nets[0] for pin, nets in instance.pins.items() if nets and pin not in ("Q", "Q_N", "CLK")]
            _, support = reference.cone(nets)
        else:
            target = Target(arguments.expr, parse_vectors(arguments.vector))
            target_values = target.evaluate
            support = target.support()
        results = find_nets(design, target_values, support, limit=arguments.limit)
        print(json.dumps(results, indent=1))
        return 0 if results else 1

    if arguments.command == "loads":
        for net in arguments.net:
            print("net %s driven by %s" % (net, describe_driver(design, net)))
            for instance_name, pin, _ in sorted(design.loads.get(net, [])):
                stack = []
                endpoints = design.load_endpoints(instance_name, pin, stack)
                reached = set(endpoints)
                for following in stack:
                    reached |= design.fanout(following)
                cell = design.netlist.instances[instance_name].cell
                names = sorted("%s:%s" % (name, end_pin) for kind, name, end_pin in reached)
                print("  %s/%s (%s) -> %d endpoints: %s" % (instance_name, pin, cell, len(names),
                                                              " ".join(names[:40]) + (" ..." if len(names) > 40 else "")))
        return 0


if __name__ == "__main__":
    sys.exit(main())
