#!/usr/bin/env python3
"""Functional net finder for the metal-only saturation flags of release 1.4."""
import argparse
import os
import random
import re
import sys

HEADER = """\
Candidate nets for the release 1.4 saturation flags
These nets are candidates found by random and directed simulation, not a proof.
The equivalence check of the release proves the function of the edited netlist.
A net matches when it equals the target, or its complement, on every vector.
Locations are the placement origin of the driver cell in the DEF.
Fanout counts logic cell inputs and output ports, without antenna diodes."""

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class InputError(Exception):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\S\n]+|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token == "\n":
            tokens.append(("\n", match.start()))
        elif token.startswith("/*") or token.startswith("\\") or token.isspace():
            continue
        else:
            tokens.append((token, match.start()))
    if position != len(text):
        raise InputError(f"{path}:{line_of(text, position)}: cannot read Liberty text {text[position:position + 20]!r}")
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", "").replace("\\\r\n", "")
    return token


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    tokens = liberty_tokens(text, path)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def fail(message, at):
        raise InputError(f"{path}:{line_of(text, tokens[min(at, count - 1)][1])}: {message}")

    def skip_newlines(at):
        while at < count and tokens[at][0] == "\n":
            at += 1
        return at

    while index < count:
        token = tokens[index][0]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced '}'", index)
            stack.pop()
            index += 1
            continue
        if token in ("{", "(", ")", ":", ","):
            fail(f"unexpected {token!r}", index)
        name = token
        index = skip_newlines(index + 1)
        if index >= count:
            fail(f"{name} ends the file", index - 1)
        token = tokens[index][0]

        # simple attribute
        if token == ":":
            index += 1
            parts = []
            while index < count and tokens[index][0] not in (";", "\n", "}"):
                parts.append(unquote(tokens[index][0]))
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
            continue

        if token != "(":
            fail(f"expected ':' or '(' after {name}", index)

        # group or complex attribute
        index += 1
        args = []
        while index < count and tokens[index][0] != ")":
            if tokens[index][0] not in (",", "\n"):
                args.append(unquote(tokens[index][0]))
            index += 1
        if index >= count:
            fail(f"unclosed '(' after {name}", index - 1)
        index = skip_newlines(index + 1)
        if index < count and tokens[index][0] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
    if len(stack) != 1:
        raise InputError(f"{path}: unclosed group {stack[-1].kind}({', '.join(stack[-1].args)})")
    return root


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^*&+|()])")


def compile_function(text, variables, where):
    """Liberty boolean text to a Python expression over named variables, with M as the all-ones mask."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    used = set()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        factors = [parse_xor()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            result = f"(M ^ {parse_unary()})"
        elif token == "(":
            take()
            result = parse_or()
            if peek() != ")":
                raise InputError(f"{where}: unbalanced function {text!r}")
            take()
        elif token == "1":
            take()
            result = "M"
        elif token == "0":
            take()
            result = "0"
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            take()
            if token not in variables:
                raise InputError(f"{where}: function {text!r} uses {token}, which cannot be evaluated here")
            used.add(token)
            result = variables[token]
        else:
            raise InputError(f"{where}: cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    expression = parse_or()
    if index != len(tokens):
        raise InputError(f"{where}: cannot read function {text!r}")
    return expression, used


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.function_text = {}
        self.three_state = set()
        self.sequential = False
        self.state_variables = []
        self.functions = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def build_cells(roots):
    cells = {}
    for path, root in roots:
        for library in root.groups:
            for group in library.groups:
                if group.kind != "cell":
                    continue
                cell = Cell(group.args[0])
                for member in group.groups:
                    if member.kind in ("pin", "bus", "bundle"):
                        direction = member.attributes.get("direction")
                        if direction is None:
                            inner = [pin.attributes["direction"] for pin in member.groups
                                     if pin.kind == "pin" and "direction" in pin.attributes]
                            direction = inner[0] if inner else None
                        for name in member.args:
                            cell.directions[name] = direction
                            if "function" in member.attributes:
                                cell.function_text[name] = member.attributes["function"]
                            if "three_state" in member.attributes:
                                cell.three_state.add(name)
                    elif member.kind in SEQUENTIAL_GROUPS:
                        cell.sequential = True
                        if member.kind in ("ff", "latch"):
                            cell.state_variables = member.args[:2]
                if "clock_gating_integrated_cell" in group.attributes:
                    cell.sequential = True
                if cell.name in cells:
                    raise InputError(f"{path}: cell {cell.name} is also defined in an earlier Liberty file")
                cells[cell.name] = (cell, path)
    return {name: cell for name, (cell, path) in cells.items()}


def prepare_cell(cell):
    """Compiles the output functions the first time an instance of the cell is seen."""
    if cell.functions or not cell.outputs():
        return
    where = f"Liberty cell {cell.name}"
    for pin in cell.outputs():
        if pin in cell.three_state:
            raise InputError(f"{where}: three-state output {pin} cannot be simulated")
        if cell.sequential:
            text = cell.function_text.get(pin)
            if text is None or len(cell.state_variables) == 0:
                cell.functions[pin] = None
                continue
            variables = {cell.state_variables[0]: "state"}
            if len(cell.state_variables) > 1:
                variables[cell.state_variables[1]] = "(M ^ state)"
            expression, _ = compile_function(text, variables, f"{where} pin {pin}")
            cell.functions[pin] = (eval(f"lambda M, state: {expression}"), [])
            continue
        if pin not in cell.function_text:
            raise InputError(f"{where}: output {pin} has no function")
        inputs = cell.inputs()
        variables = {name: f"v{number}" for number, name in enumerate(inputs)}
        expression, used = compile_function(cell.function_text[pin], variables, f"{where} pin {pin}")
        order = [name for name in inputs if name in used]
        arguments = ", ".join(variables[name] for name in order)
        prefix = "M, " if arguments else "M"
        cell.functions[pin] = (eval(f"lambda {prefix}{arguments}: {expression}"), order)


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)

CONSTANT_NETS = ("1'b0", "1'b1")

GATE_PRIMITIVES = {"and", "or", "nand", "nor", "xor", "xnor", "buf", "not", "bufif0", "bufif1", "notif0", "notif1"}

UNSUPPORTED_STATEMENTS = {"defparam", "parameter", "localparam", "reg", "supply0", "supply1", "tri", "wand", "wor",
                          "always", "initial", "generate", "specify", "function", "task", "module", "primitive"}


class Instance:
    __slots__ = ("name", "cell", "connections", "offset", "pins", "inputs", "outputs")

    def __init__(self, name, cell, connections, offset):
        self.name = name
        self.cell = cell
        self.connections = connections
        self.offset = offset


class Netlist:
    def __init__(self):
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        self.text = ""
        self.path = ""


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    escaped_bits = set()
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if value.endswith("]"):
                escaped_bits.add(value)
        tokens.append((kind, value, match.start()))
    if position != len(text):
        raise InputError(f"{path}:{line_of(text, position)}: cannot read netlist text {text[position:position + 30]!r}")

    netlist = Netlist()
    index = 0
    count = len(tokens)

    def fail(message, at=None):
        at = index if at is None else at
        offset = tokens[min(at, count - 1)][2] if count else 0
        raise InputError(f"{path}:{line_of(text, offset)}: {message}")

    def peek():
        return tokens[index][1] if index < count else None

    def take(expected=None):
        nonlocal index
        if index >= count:
            fail("unexpected end of netlist", count - 1)
        kind, value, offset = tokens[index]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        index += 1
        return value

    def take_name():
        if index >= count or tokens[index][0] not in ("name", "escaped"):
            fail(f"expected a name, found {peek()!r}")
        return take()

    def take_integer():
        if index >= count or tokens[index][0] != "number" or not tokens[index][1].isdigit():
            fail(f"expected an integer, found {peek()!r}")
        return int(take())

    def constant_bits(literal):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", literal)
        if not match or not match.group(1):
            fail(f"unsupported constant {literal}")
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return [CONSTANT_NETS[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]

    def bit_range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression():
        token = peek()
        if token == "{":
            take("{")
            if index < count and tokens[index][0] == "number" and index + 1 < count and tokens[index + 1][1] == "{":
                fail("replication is not supported")
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if tokens[index][0] == "number":
            return constant_bits(take())
        name = take_name()
        if peek() == "[":
            take("[")
            msb = take_integer()
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = take_integer()
            take("]")
            return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
        return [name]

    take("module")
    take_name()
    if peek() == "(":
        take("(")
        while peek() != ")":
            take_name()
            if peek() == ",":
                take(",")
        take(")")
    take(";")

    while True:
        if index >= count:
            fail("netlist ends without endmodule", count - 1)
        keyword = peek()
        if keyword == "endmodule":
            take()
            break

        # declarations
        if keyword in ("input", "output", "inout", "wire"):
            take()
            msb = lsb = None
            if peek() == "[":
                take("[")
                msb = take_integer()
                take(":")
                lsb = take_integer()
                take("]")
            while True:
                name = take_name()
                if msb is None:
                    bits = [name]
                else:
                    netlist.buses[name] = (msb, lsb)
                    bits = [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
                if keyword == "input":
                    netlist.inputs += bits
                elif keyword == "output":
                    netlist.outputs += bits
                elif keyword == "inout":
                    fail(f"inout port {name} is not supported")
                if peek() != ",":
                    break
                take(",")
            take(";")
            continue

        if keyword == "assign":
            take()
            start = index
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assign with different widths", start)
            netlist.assigns.append((left, right, tokens[start][2]))
            continue

        # cell instance
        if tokens[index][0] == "name" and keyword in GATE_PRIMITIVES:
            fail(f"gate primitive {keyword} is not supported")
        if tokens[index][0] == "name" and keyword in UNSUPPORTED_STATEMENTS:
            fail(f"{keyword} statements are not supported")
        if tokens[index][0] not in ("name", "escaped"):
            fail(f"unexpected {keyword!r}")
        start = index
        cell = take_name()
        if peek() == "#":
            fail(f"parameters on instance of {cell} are not supported")
        name = take_name()
        take("(")
        connections = []
        while peek() != ")":
            if peek() != ".":
                fail(f"positional connection on {name} is not supported")
            take(".")
            pin = take_name()
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            connections.append((pin, bits))
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append(Instance(name, cell, connections, tokens[start][2]))

    if index != count:
        fail(f"text after endmodule ({peek()!r}); only one flat module is read")

    # An escaped name such as \bus[3] would be taken for a bit of a bus called bus.
    for name in escaped_bits:
        if name[:name.rindex("[")] in netlist.buses:
            raise InputError(f"{path}: escaped name {name} is also a bit of a declared bus")
    netlist.text = text
    netlist.path = path
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.instance = {}
        self.combinational = []
        self.open_inputs = 0
        for port in netlist.inputs:
            self.driver[port] = ("port", None, None)
        for port in netlist.outputs:
            self.loads.setdefault(port, []).append(("port", None))

        for number, (left, right, offset) in enumerate(netlist.assigns):
            for target, source in zip(left, right):
                name = f"assign {number} {target}"
                instance = Instance(name, None, [("A", [source]), ("Y", [target])], offset)
                self.add_driver(target, name, "Y", offset)
                self.loads.setdefault(source, []).append((name, "A"))
                instance.inputs = [source]
                instance.outputs = [(target, lambda M, v0: v0, [source])]
                self.instance[name] = instance
                self.combinational.append(instance)

        for instance in netlist.instances:
            self.add_instance(instance)

    def fail(self, offset, message):
        path = self.netlist.path
        raise InputError(f"{path}:{line_of(self.netlist.text, offset)}: {message}")

    def add_driver(self, net, name, pin, offset):
        if net in CONSTANT_NETS:
            self.fail(offset, f"{name} pin {pin} drives a constant")
        if net in self.driver:
            other = self.driver[net]
            self.fail(offset, f"net {net} is driven by {name} and by {other[0]}")
        self.driver[net] = (name, pin, offset)

    def add_instance(self, instance):
        cell = self.cells.get(instance.cell)
        if cell is None:
            self.fail(instance.offset, f"cell {instance.cell} of {instance.name} is in no Liberty file")
        if instance.name in self.instance:
            self.fail(instance.offset, f"instance {instance.name} appears twice")
        prepare_cell(cell)
        instance.cell = cell
        self.instance[instance.name] = instance
        pins = {}
        for pin, bits in instance.connections:
            direction = cell.directions.get(pin)
            if direction is None:
                self.fail(instance.offset, f"{instance.name}: cell {cell.name} has no pin {pin}")
            if direction not in ("input", "output"):
                self.fail(instance.offset, f"{instance.name}: pin {pin} of {cell.name} has direction {direction}")
            if pin in pins:
                self.fail(instance.offset, f"{instance.name}: pin {pin} is connected twice")
            if not cell.sequential and len(bits) > 1:
                self.fail(instance.offset, f"{instance.name}: pin {pin} takes {len(bits)} nets")
            pins[pin] = bits
            for bit in bits:
                if direction == "output":
                    self.add_driver(bit, instance.name, pin, instance.offset)
                elif cell.outputs():
                    self.loads.setdefault(bit, []).append((instance.name, pin))
        instance.pins = pins
        if cell.sequential or not cell.outputs():
            return

        # combinational cell
        instance.outputs = []
        for pin in cell.outputs():
            function, order = cell.functions[pin]
            for name in order:
                if not pins.get(name):
                    self.open_inputs += 1
                    pins[name] = [f"open {instance.name} {name}"]
            arguments = [pins[name][0] for name in order]
            if pins.get(pin):
                instance.outputs.append((pins[pin][0], function, arguments))
        instance.inputs = sorted({pins[name][0] for name in cell.inputs() if pins.get(name)})
        if instance.outputs:
            self.combinational.append(instance)

    def order(self):
        """Combinational instances in evaluation order; a loop stops the run."""
        names = {instance.name for instance in self.combinational}
        waiting = {}
        dependents = {}
        for instance in self.combinational:
            sources = set()
            for net in instance.inputs:
                driver = self.driver.get(net)
                if driver and driver[0] in names and driver[0] != instance.name:
                    sources.add(driver[0])
                elif driver and driver[0] == instance.name:
                    self.fail(instance.offset, f"{instance.name} drives its own input {net}")
            waiting[instance.name] = len(sources)
            for source in sorted(sources):
                dependents.setdefault(source, []).append(instance.name)
        ready = [instance.name for instance in self.combinational if waiting[instance.name] == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for dependent in dependents.get(name, []):
                waiting[dependent] -= 1
                if waiting[dependent] == 0:
                    ready.append(dependent)
        if len(ordered) != len(self.combinational):
            stuck = sorted(name for name, left in waiting.items() if left > 0)
            raise InputError(f"{self.netlist.path}: combinational loop through {len(stuck)} instances, "
                             f"for example {stuck[0]}")
        self.position = {name: number for number, name in enumerate(ordered)}
        return ordered

    def fanout(self, net):
        return len(self.loads.get(net, []))

    def cone(self, sources, extra_nets):
        """Forward cone of the source nets, and every instance needed to evaluate it and the extra nets."""
        forward = set()
        frontier = list(sources)
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for name, pin in self.loads.get(net, []):
                if name in forward or not self.is_combinational(name):
                    continue
                forward.add(name)
                for output, function, arguments in self.instance[name].outputs:
                    if output not in seen:
                        seen.add(output)
                        frontier.append(output)
        needed = set()
        frontier = list(forward)
        for net in extra_nets:
            driver = self.driver.get(net)
            if driver and self.is_combinational(driver[0]):
                frontier.append(driver[0])
        while frontier:
            name = frontier.pop()
            if name in needed:
                continue
            needed.add(name)
            for net in self.instance[name].inputs:
                driver = self.driver.get(net)
                if driver and self.is_combinational(driver[0]) and driver[0] not in needed:
                    frontier.append(driver[0])
        return forward, sorted(needed, key=self.position.get)

    def is_combinational(self, name):
        instance = self.instance.get(name)
        if instance is None:
            return False
        return instance.cell is None or (not instance.cell.sequential and bool(instance.cell.outputs()))


def register_index(design):
    """Sequential instances by register name, the Yosys cell suffix removed."""
    registers = {}
    for name, instance in design.instance.items():
        if instance.cell is None or not instance.cell.sequential or not instance.cell.state_variables:
            continue
        key = name.split("$")[0]
        registers.setdefault(key, []).append(instance)
    return registers


def register_outputs(instance):
    return [instance.pins[pin][0] for pin in instance.cell.outputs() if instance.pins.get(pin)]


# Simulation

def pack(bits):
    """One bit a vector, vector 0 in the lowest bit."""
    return int("".join("1" if bit else "0" for bit in reversed(bits)) or "0", 2)


class Simulation:
    def __init__(self, design, width, seed):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.states = {}
        self.values = {"1'b0": 0, "1'b1": self.mask}

    def free(self, key):
        # Seed each free input from its own name, so that its values do not depend on the evaluation order.
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def cut_value(self, net):
        if net in self.values:
            return self.values[net]
        design = self.design
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            value = self.free(net)
        else:
            instance = design.instance[driver[0]]
            cell = instance.cell
            entry = cell.functions.get(driver[1])
            if entry is None:
                value = self.free(net)
            else:
                if instance.name not in self.states:
                    self.states[instance.name] = self.free(instance.name)
                value = entry[0](self.mask, self.states[instance.name])
        self.values[net] = value
        return value

    def run(self, ordered):
        design = self.design
        values = self.values
        mask = self.mask
        for name in ordered:
            instance = design.instance[name]
            for net in instance.inputs:
                if net not in values:
                    driver = design.driver.get(net)
                    if driver is None or not design.is_combinational(driver[0]):
                        self.cut_value(net)
            for output, function, arguments in instance.outputs:
                for net in arguments:
                    if net not in values:
                        self.cut_value(net)
                values[output] = function(mask, *[values[net] for net in arguments])


# Targets

def clip_flags(sum_value):
    """real_high and real_low of the rotator for one 25-bit sum register value."""
    biased = (sum_value + 1024) & ((1 << 25) - 1)
    rounded = biased >> 11
    sign = (rounded >> 13) & 1
    top = (rounded >> 11) & 3
    low_bits = rounded & 0x7FF
    high = sign == 0 and top != 0
    low = sign == 1 and (top != 3 or low_bits == 0)
    return high, low


def rounded_terms(lane, part, sums):
    """Pieces of the clip logic that a fix can join: the rounded value's top bits and its low-side terms"""
    rounded = [((value + 1024) & ((1 << 25) - 1)) >> 11 for value in sums]
    bit = lambda index: [bool((value >> index) & 1) for value in rounded]
    top = [(value >> 11) & 7 for value in rounded]
    return [
        (f"{part}_rounded13_{lane}", f"rounded_{part}[13]", bit(13)),
        (f"{part}_rounded12_{lane}", f"rounded_{part}[12]", bit(12)),
        (f"{part}_rounded11_{lane}", f"rounded_{part}[11]", bit(11)),
        (f"{part}_below_{lane}", f"rounded_{part} below -2048", [value in (4, 5, 6) for value in top]),
        (f"{part}_minimum_{lane}", f"rounded_{part} equal to -2048", [value == 0x3800 for value in rounded]),
        (f"{part}_low_zero_{lane}", f"rounded_{part}[10:0] zero", [value & 0x7FF == 0 for value in rounded]),
        (f"{part}_rounded0_{lane}", f"rounded_{part}[0]", bit(0)),
        (f"{part}_output0_{lane}", f"bit 0 of the saturated {part} part",
         [bool(value & 1) or 0x800 <= value <= 0x3800 for value in rounded]),
    ]


def lane_vectors(generator, random_count):
    # Sum bits 9:0 never reach the rounded value, but they are driven too in case synthesis kept them.
    def raw(top):
        return ((top & 0x7FFF) << 10) | generator.getrandbits(10)

    thresholds = set()
    for rounded in (2047, 2048, -2047, -2048):
        for step in range(-4, 5):
            thresholds.add(2 * rounded + step)
    edges = set(thresholds)
    for rounded in (4095, 4096, 6143, 6144, 8191, -4095, -4096, -6144, -6145, -8192, 0):
        for step in range(-3, 4):
            edges.add(2 * rounded + step)
    for power in range(15):
        for step in (-1, 0, 1):
            edges.add((1 << power) + step)
            edges.add(-(1 << power) + step)
    edges = sorted(value for value in edges if -16384 <= value <= 16383)
    thresholds = sorted(thresholds)

    vectors = []
    for _ in range(random_count):
        vectors.append((generator.getrandbits(25), generator.getrandbits(25)))
    for real in thresholds:
        for imaginary in thresholds:
            vectors.append((raw(real), raw(imaginary)))
    for value in edges:
        for _ in range(8):
            vectors.append((raw(value), generator.getrandbits(25)))
            vectors.append((generator.getrandbits(25), raw(value)))
    return vectors


def lane_family(lane, generator, random_count):
    base = f"g_lane[{lane}].u_rotator"
    vectors = lane_vectors(generator, random_count)
    flags = [clip_flags(real) + clip_flags(imaginary) for real, imaginary in vectors]
    real_high, real_low, imag_high, imag_low = [list(column) for column in zip(*flags)]
    real = [high or low for high, low in zip(real_high, real_low)]
    imaginary = [high or low for high, low in zip(imag_high, imag_low)]
    return {
        "name": f"rotator lane {lane}",
        "registers": [(f"{base}.sum_real", 25, [vector[0] for vector in vectors]),
                      (f"{base}.sum_imag", 25, [vector[1] for vector in vectors])],
        "count": len(vectors),
        "random": random_count,
        "targets": [
            (f"clip_real_{lane}", "real_high || real_low", real),
            (f"clip_imag_{lane}", "imag_high || imag_low", imaginary),
            (f"clip_{lane}", "clip_real || clip_imag", [a or b for a, b in zip(real, imaginary)]),
            (f"real_high_{lane}", "rounded_real above +2047", real_high),
            (f"real_low_{lane}", "rounded_real below -2047", real_low),
            (f"imag_high_{lane}", "rounded_imag above +2047", imag_high),
            (f"imag_low_{lane}", "rounded_imag below -2047", imag_low),
        ] + [target for part, column in (("real", 0), ("imag", 1))
             for target in rounded_terms(lane, part, [vector[column] for vector in vectors])],
        "zero_checks": [],
    }


def apb_family(generator, random_count):
    vectors = []
    for _ in range(random_count):
        vectors.append(tuple(generator.getrandbits(width) for width in (10, 1, 1, 1, 1, 1)))

    # every address, executing and not
    for address in range(1024):
        for write in (0, 1):
            vectors.append((address, write, 1, 0, 0, 0))
            vectors.append((address, write) + tuple(generator.getrandbits(1) for _ in range(4)))

    # every control state near the status address
    near = [1, 0, 2, 3, 0x040, 0x05F, 0x201, 0x3FF] + [1 ^ (1 << bit) for bit in range(1, 10)]
    for address in near:
        for control in range(32):
            for _ in range(4):
                vectors.append((address, control & 1, (control >> 1) & 1, (control >> 2) & 1,
                                (control >> 3) & 1, (control >> 4) & 1))

    # status reads and writes, and other register writes, with every other input free
    for _ in range(2048):
        vectors.append((1, 0, 1, 0, 0, 0))
        vectors.append((1, 1, 1, 0, 0, 0))
    for _ in range(1024):
        vectors.append((generator.choice([0, 2, 0x040 | generator.getrandbits(5)]), 1, 1, 0, 0, 0))

    status_address = []
    execute = []
    access_reg_write = []
    status_write = []
    status_read = []
    for address, write, captured, ack_flag, trim_read_1, trim_read_2 in vectors:
        is_trim = (address >> 9) & 1
        is_beam = (address >> 5) == 0b00010
        is_low = (address >> 2) == 0 and (address & 3) != 3
        running = captured and not ack_flag and not trim_read_1 and not trim_read_2

        # The bist_active term of error drops out, because it needs is_trim.
        reg_write = running and write and not is_trim and (is_beam or is_low)

        status_address.append(address == 1)
        execute.append(running)
        access_reg_write.append(reg_write)
        status_write.append(reg_write and address == 1)
        status_read.append(running and not write and address == 1)

    columns = list(zip(*vectors))
    return {
        "name": "u_apb_if",
        "registers": [("u_apb_if.core_address", 10, columns[0]),
                      ("u_apb_if.core_write", 1, columns[1]),
                      ("u_apb_if.captured", 1, columns[2]),
                      ("u_apb_if.ack_flag", 1, columns[3]),
                      ("u_apb_if.trim_read_1", 1, columns[4]),
                      ("u_apb_if.trim_read_2", 1, columns[5])],
        "count": len(vectors),
        "random": random_count,
        "targets": [
            ("status_address", "core_address == 10'h001", status_address),
            ("execute", "captured && !ack_flag && !trim_read_1 && !trim_read_2", execute),
            ("access_reg_write", "execute && core_write && !error && !is_trim", access_reg_write),
            ("status_write", "access_reg_write && status_address", status_write),
            ("status_read", "execute && !core_write && status_address", status_read),
        ],
        "zero_checks": [(f"u_apb_if.core_rdata[{bit}]", "D", "status_read") for bit in range(12, 16)],
    }


# DEF

def read_def(path):
    units = None
    places = {}
    found = False
    pending = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not found:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    found = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line.split()
            if not pending or pending[-1] != ";":
                continue
            if pending[0] != "-":
                raise InputError(f"{path}:{number}: cannot read component {' '.join(pending)[:60]!r}")
            name = re.sub(r"\\(.)", r"\1", pending[1])
            location = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in pending:
                    at = pending.index(keyword)
                    location = (int(pending[at + 2]), int(pending[at + 3]), pending[at + 5])
            places[name] = (pending[2], location)
            pending = []
    if not found or units is None:
        raise InputError(f"{path}: no UNITS or COMPONENTS section")
    return units, places


# Report

def bit_ranges(bits):
    spans = []
    for bit in sorted(bits):
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(low) if low == high else f"{high}:{low}" for low, high in reversed(spans))


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def describe_driver(design, places, units, net):
    driver = design.driver.get(net)
    if driver is None:
        return ["(undriven)", "-", "-", "-", "-"]
    if driver[0] == "port":
        return ["(input port)", "-", "-", "-", "-"]
    instance = design.instance[driver[0]]
    cell = instance.cell.name if instance.cell else "assign"
    place = places.get(instance.name)
    if place is None or place[1] is None:
        x = y = "not placed"
    else:
        if place[0] != cell:
            raise InputError(f"DEF has {place[0]} for {instance.name}, the netlist has {cell}")
        x = f"{place[1][0] / units:.2f}"
        y = f"{place[1][1] / units:.2f}"
    return [instance.name, cell, driver[1], x, y]


def run_family(design, family, seed, registers, places, units, report):
    count = family["count"]
    simulation = Simulation(design, count, seed)
    report.append("")
    report.append(f"== {family['name']}")
    report.append(f"vectors {count}, of which {family['random']} uniform random and the rest directed")

    # support registers
    sources = []
    for base, width, column in family["registers"]:
        for bit in range(width):
            key = base if width == 1 else f"{base}[{bit}]"
            found = registers.get(key, [])
            if len(found) > 1:
                raise InputError(f"register {key} matches {len(found)} instances")
            if not found:
                continue
            instance = found[0]
            nets = register_outputs(instance)
            if not nets:
                raise InputError(f"register {key} ({instance.name}) has no connected output")
            simulation.states[instance.name] = pack([(value >> bit) & 1 for value in column])
            for net in nets:
                sources.append(net)
                simulation.cut_value(net)
        absent = [bit for bit in range(width) if (base if width == 1 else f"{base}[{bit}]") not in registers]
        line = f"support {base}: {width - len(absent)} of {width} bits in the netlist"
        if 0 < len(absent) < width:
            line += f", bits {bit_ranges(absent)} absent"
        report.append(line)
    if not sources:
        report.append("no support register is in the netlist")

    # D pin checks
    checks = []
    for key, pin, condition in family["zero_checks"]:
        found = registers.get(key, [])
        if len(found) != 1:
            checks.append((key, None, condition))
            continue
        net = (found[0].pins.get(pin) or [None])[0]
        if net is None:
            raise InputError(f"register {key} ({found[0].name}) has no connected {pin} pin")
        checks.append((key, net, condition))

    forward, needed = design.cone(sources, [net for _, net, _ in checks if net])
    report.append(f"forward cone {len(forward)} instances, {len(needed)} simulated")
    simulation.run(needed)
    values = simulation.values
    mask = simulation.mask

    candidates = {}
    for name in forward:
        for output, function, arguments in design.instance[name].outputs:
            candidates.setdefault(values[output], []).append(output)

    target_values = {}
    for name, text, column in family["targets"]:
        value = pack(column)
        target_values[name] = value
        ones = bin(value).count("1")
        if ones == 0 or ones == count:
            raise InputError(f"target {name} is constant on every vector, so the vectors are wrong")
        report.append("")
        report.append(f"target {name} = {text}")
        report.append(f"vectors with {name} = 1: {ones} of {count}")
        rows = []
        for polarity, wanted in (("true", value), ("inverted", value ^ mask)):
            for net in sorted(candidates.get(wanted, [])):
                rows.append([net, polarity] + describe_driver(design, places, units, net) + [design.fanout(net)])
        if rows:
            report.extend(table(rows, ["net", "polarity", "driver", "cell", "pin", "x_um", "y_um", "fanout"]))
        else:
            report.append("  no matching net")

    for key, net, condition in checks:
        report.append("")
        report.append(f"register {key}, pin D")
        if net is None:
            report.append("  register not in the netlist")
            continue
        condition_value = target_values[condition]
        hits = bin(condition_value).count("1")
        violations = bin(values[net] & condition_value).count("1")
        rows = [[net] + describe_driver(design, places, units, net) + [design.fanout(net)]]
        report.extend(table(rows, ["net", "driver", "cell", "pin", "x_um", "y_um", "fanout"]))
        ones = bin(values[net]).count("1")
        if violations == 0:
            report.append(f"  0 on every one of the {hits} vectors with {condition} = 1 (1 on {ones} of {count} in all)")
        else:
            report.append(f"  1 on {violations} of the {hits} vectors with {condition} = 1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate netlist")
    parser.add_argument("--liberty", required=True, nargs="+", action="extend",
                        help="Liberty files for every cell of the netlist (standard cells and SRAMs)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the same database")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--seed", type=int, default=14, help="random seed")
    parser.add_argument("--random-vectors", type=int, default=8192, help="uniform random vectors per group")
    args = parser.parse_args()

    if args.random_vectors < 4096:
        parser.error("at least 4096 random vectors are needed")

    try:
        cells = build_cells([(path, read_liberty(path)) for path in args.liberty])
        netlist = read_netlist(args.netlist)
        design = Design(netlist, cells)
        design.order()
        units, places = read_def(args.def_file)
        registers = register_index(design)

        report = HEADER.splitlines()
        report.append("")
        report.append(f"netlist {args.netlist}")
        for path in args.liberty:
            report.append(f"liberty {path}")
        report.append(f"def {args.def_file}")
        report.append(f"seed {args.seed}")
        report.append(f"instances {len(netlist.instances)}, combinational {len(design.combinational)}")
        if design.open_inputs:
            report.append(f"open logic inputs, simulated as free inputs: {design.open_inputs}")

        generator = random.Random(args.seed)
        families = [lane_family(lane, generator, args.random_vectors) for lane in range(4)]
        families.append(apb_family(generator, args.random_vectors))
        for number, family in enumerate(families):
            run_family(design, family, args.seed * 100 + number, registers, places, units, report)
    except (InputError, OSError) as error:
        print(f"net_match: error: {error}", file=sys.stderr)
        if os.path.exists(args.out):
            os.remove(args.out)
        return 2

    with open(args.out, "w") as stream:
        stream.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
